top-route-04: first whole sign-off of the top, and its grid
===========================================================

The first whole sign-off run of the top (on top-route-03 with the engine of
engine-route-02) passed every check that had a layout to judge, except
three:

* structure: ``ctl_wdata[31:16]`` are read by nothing, because every
  control register holds 16 bits or fewer. They are listed as allowed
  unread inputs, with that reason.
* crossings: the reset pins' entry for shift mode matched nothing, because
  the command does not search the shift mode. The entry was removed.
* ir: VSS dropped 2.40% against 2%, at a clock leaf buffer in the east
  strip (343.8, 164.7)::

    fail drop/VSS: 2.4039 % (at most 2), 16.8 mV at clkbuf_leaf_0__11342_

The cause is the one found in the engine (engine-route-02): M5 straps at the
M6 pitch of 5.4 um take the M2 rails down at too few points, and the watch
macros' M4 bars were crossed by only a few core straps. The top's M5 pitch
went to 2.7 um and the watch macros got M5 straps of their own at 1.8 um.

===================  ==============  ==============
Figure               top-route-03    top-route-04
===================  ==============  ==============
VSS drop             2.40%           within 2%
setup slack, ps      +27.8           +10.2
hold slack, ps       +3.1            +12.2
router violations    0               0
power, mW            27.5            27.9
===================  ==============  ==============

The top's power here is its own logic and macros. The engines' power enters
the top's analysis only once the engine has a whole run of its own, and the
command then places each engine's current at one node (see the pending
list).
