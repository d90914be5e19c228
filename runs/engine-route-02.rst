engine-route-02: engine grid for the 1% drop
============================================

The first whole sign-off run of the engine (on engine-route-01) passed every
check but the static drop, the mutant bar and the record::

  fail drop/VDD: 1.2536 % (at most 1), 8.77 mV at row[2].u_row.bank[1].u_register_bank.u_macro
  fail drop/VSS: 1.0473 % (at most 1), 7.33 mV at bank_clock_row0_buf (54.054, 44.82)

The banks' supply pins are M4 bars across each macro, and the core's M5
straps at a 5.4 um pitch crossed a bank only once or twice for each rail,
so the bars were taken down at few points. The bank clock buffers sit in the
short rows of the logic columns beside the banks, and their current ran
along thin M2 rails to straps 5.4 um apart.

Two changes to the grid, each judged with the sign-off command's power and
ir checks: the banks got M5 straps of their own at a 1.8 um pitch, which
moved the worst VDD point off the banks (1.05%, VSS 1.17% at the bank clock
buffer); then the core's M5 pitch went from 5.4 to 2.7 um with M6
unchanged, which brought both rails under the limit. Routing stayed clean.

=====================  ===============  ===============  ===============
Figure                 engine-route-01  bank straps      engine-route-02
=====================  ===============  ===============  ===============
VDD drop               1.254%           1.049%           0.537% (worst)
VSS drop               1.047%           1.170%           under 1%
power, mW              127.78           129.17           128.09
setup slack, ps (SS)   +38.4            +26.1            +21.4
hold slack, ps (FF)    +9.1             +8.9             +7.4
router violations      0                0                0
=====================  ===============  ===============  ===============

The drop figures rest on the macros' Liberty energy and the stated 2.0 mW a
bank, and the feed points of the plan (Power, Feed points). The slack comes
from the sign-off command's slack check on extracted parasitics; the extra
M5 straps cost about 17 ps of setup margin through longer detours.
