top-route-01: router violations at the watch macros' shared edge
=================================================================

The first detailed route of the top (signals on M2 to M7) ended with six
violations after six rounds, all on M4 at the two places where a bank's
256x32 state macro abutted its 256x128 word macro::

  Metal Spacing  net:_11035_ inst:u_watch_table.g_bank\[1\].u_state.u_ram  (349.056, 54.912) on M4
  Short          net:_11035_ net:VSS                                        (349.104, 54.960) on M4
  Metal Spacing  net:_10971_ inst:u_watch_table.g_bank\[0\].u_word.u_ram   (349.056, 233.760) on M4
  Short          net:_10971_ net:VSS                                        (349.104, 233.808) on M4

Both macros have their pins on the west edge on M4, and the word macro has a
ground bar along its bottom edge on M4 from x = 0.048 um. The wire into the
state macro's pin at the shared edge had no way in that cleared that bar.

Fix: the two macros of a bank stand 1.08 um (four rows) apart. The next
pass from the floorplan routed with no violation (top-route-02).

==========================  ==============  ==============
Figure                      top-route-01    top-route-02
==========================  ==============  ==============
gap between a bank's        0               1.08
macros, um
router violations           6               0
==========================  ==============  ==============
