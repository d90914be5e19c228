# Tool command lines of the top's hand-off views, run on laypnr. Included by flow/top.mk, which
# holds the target. They are kept out of tools/top.mk because that file is part of every key of
# the top's layout, and a change here must not rerun the layout.

# one corner of the top's hand-off views, in a laypnr session of its own:
# $(1) corner (slow, typical or fast), $(2) 1 to write the LEF too
define run_top_views
	VIEW_CORNER=$(1) VIEW_LIBS="$(call top_view_libs,$(1))" VIEW_LEF=$(2) \
	VIEW_ODB=$(abspath $(TOP_RESULTS)/6_final.odb) VIEW_SPEF=$(abspath $(TOP_RESULTS)/6_final.spef) \
	VIEW_SDC=$(abspath $(TOP_VIEWS_OUT)/ssd_top_views.sdc) VIEW_DIR=$(abspath $(TOP_VIEWS_OUT)) \
	$(LAYPNR) -exit -no_init -no_splash -threads $(TOP_VIEW_THREADS) $(TOP_DIR)/views.tcl \
	  > $(TOP_VIEWS_OUT)/$(1).log 2>&1 || { tail -20 $(TOP_VIEWS_OUT)/$(1).log; exit 1; }
endef
