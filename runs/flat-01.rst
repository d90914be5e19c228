flat-01: first flat timing of the whole die
===========================================

The top's final netlist was linked with the engine's final netlist at all four
instances and timed in ``sta`` with each level's extracted parasitics (the
engine's file read once for each instance), the top's constraints for each
mode, and the macros' typical views with their 10% derate. Setup and hold
were read at both corners in both modes.

It ran twice. The first pass took the final files of engine-route-01 and
top-route-02, copied aside because the engine was being rebuilt (the rebuild
gave the same DEF and netlist to the byte), with the sign-off command's own
extraction of both. The second took top-route-03, which had landed
meanwhile, and extracted both levels itself from their final DEFs. The table
of runs carries the second pass.

Results
-------

Setup TNS was 0 everywhere.

=====  ======  =============  =============  =============  =============
Mode   Corner  Setup WNS,     Hold WNS,      Setup WNS,     Hold WNS,
               top-route-02   top-route-02   top-route-03   top-route-03
=====  ======  =============  =============  =============  =============
func   SS      +19.24 ps      +19.41 ps      +33.33 ps      +11.90 ps
func   FF      +166.46 ps     -3.79 ps       +167.92 ps     +7.06 ps
shift  SS      +75.15 ps      +19.41 ps      +106.92 ps     +11.90 ps
shift  FF      +365.63 ps     -3.79 ps       +368.56 ps     +7.06 ps
=====  ======  =============  =============  =============  =============

On top-route-02 the check fails on hold at the fast corner. Both violating endpoints are
scan links inside the watch table, with a total of -6.38 ps, and they are
the same paths that the top's own sign-off shows (-3.79 ps)::

  Startpoint: u_watch_table.ports[2023]$_DFFE_PP_
  Endpoint: u_watch_table.carry_entry[31]$_DFFE_PP_
     248.17 clock network delay (propagated)
     290.71 data arrival time (at SI)
     298.25 clock network delay (propagated), capture
      -3.79 slack (VIOLATED)

The capture flop is clocked 50 ps after the launch flop, and the link has no
delay cell. No other path of the die missed. top-route-03 repairs hold with
a 15 ps margin, and on it the check passes: the worst hold path is
``u_watch_table.s3_level[1]`` to ``carry_level[1]`` at +7.06 ps.

Across the boundary
-------------------

The worst paths that cross the engine boundary all have margin
(top-route-02 / top-route-03):

==========================  =====================  ============================================
Path                        Slack                  Worst case on top-route-03
==========================  =====================  ============================================
into an engine, setup SS    +60.40 / +62.94 ps     ``desc0_src[14]`` to the intake register
out of an engine, setup SS  +26.95 / +33.33 ps     ``rpt_src[7]`` to the report queue head
into an engine, hold FF     +18.48 / +16.96 ps     ``desc2_tag[9]`` to the intake register
out of an engine, hold FF   +20.88 / +15.51 ps     ``vrd_estimate[0]`` to the verdict output
==========================  =====================  ============================================

Inside the engines the worst hold at FF is +9.13 ps on the sign-off
command's extraction and +9.78 ps on our own (``row[2].u_row.up_word`` to
``rd_regs``), against +9.1 ps in the engine's own sign-off, so reading the
engine flat costs it no hold margin here.

Clock arrival at the engines
----------------------------

Mean of early and late ``core_clk`` arrival at the flops, with the engine's
port flops (those that launch ``vrd_*`` and ``rpt_*`` or capture
``threshold``, ``epoch`` and ``rst_n``) against the top's flops on the other
end of those paths, in ps:

==========  ======  ========  ========  ===========  ========  ========  ===========
Engine      Corner  Engine    Top       Difference   Engine    Top       Difference
                    route-02  route-02  route-02     route-03  route-03  route-03
==========  ======  ========  ========  ===========  ========  ========  ===========
u_engine0   SS      420.0     443.8     -23.8        413.7     448.2     -34.5
u_engine1   SS      419.6     444.1     -24.5        414.2     456.0     -41.8
u_engine2   SS      418.2     446.0     -27.8        420.5     452.5     -32.0
u_engine3   SS      418.2     442.9     -24.7        418.9     443.4     -24.5
u_engine0   FF      265.5     262.9     +2.5         251.2     257.4     -6.2
u_engine1   FF      265.0     263.2     +1.8         251.7     261.3     -9.6
u_engine2   FF      263.0     268.9     -5.9         257.4     260.6     -3.3
u_engine3   FF      263.0     265.8     -2.7         255.9     256.2     -0.4
==========  ======  ========  ========  ===========  ========  ========  ===========

The engine's port budgets allow 30 ps for the balance between the levels.
On top-route-02 every difference lay inside it. On top-route-03 the top's
partners of engines 0 to 2 are clocked 32 to 42 ps after the engine's port
flops at the slow corner, so that allowance no longer holds there. Timing
still passes, because the late partners only take setup from ``threshold``,
``epoch`` and ``rst_n`` into the engines (which have over 60 ps) and give it
to the reports and verdicts out of them. The tree of top-route-03 should be
balanced back to the engine's published insertion delay, or the allowance
widened in the constraints with its reason.

Bad input
---------

The same run of ``func`` at SS with every clock 10% shorter (642.6 ps)
failed as it must: setup WNS -52.16 ps, TNS -20,949.74 ps.

Not checked
-----------

* ASAP7 has one set of extraction rules, so both corners use the same
  parasitics, and no RC corner is applied. Our own extraction of the second
  pass used OpenROAD's defaults with the kit's rules and is not the sign-off
  command's (its files are about 7% smaller).
* The port budgets count from the mean clock arrival over every flop of the
  die, the engines' included, where the top's own sign-off counts only the
  top's flops.
* 2,215 drivers have no parasitics. They drive no wire: unused carry outputs
  of half adders (510 in each engine, 150 in the top), 16 unused
  ``ctl_wdata`` bits and unused watch macro outputs.
* In ``shift``, the clock gates' clock arcs were timed from a run-time copy
  of the sequential libraries without their ``when`` condition, because with
  ``SE`` held at 1 the timer would otherwise stop the clock at every gate.
* Recovery, removal, pulse width, slew and capacitance were not read flat.
