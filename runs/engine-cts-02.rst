engine-cts-02: planned clock structure at both corners
======================================================

The clock tree of the plan on the netlist of engine-place-04, with the
slow and fast corners loaded from the floorplan on (the banks' one Liberty
view at each), clock wires estimated on M5 and the tree built of
``BUFx12f``, ``BUFx8`` and ``BUFx4f`` in LVT with a skew limit of 25 ps.
The figures below are from the last run, made after the scan swap began to
tie the clock gates' test enables to ``scan_en`` and the scan enable got a
buffer tree of its own (engine-route-01). The runs before those changes
gave the same structure within a few ps.

A trunk of three ``BUFx12f`` runs from the ``core_clk`` pin to the middle of
the strip (x = 159.5 um, 80 um apart) and is kept as it is. The tree builder
grows the legs below its last buffer::

  [INFO CTS-0901]  Latency 286.4 - 303.2 ps, skew 16.7 ps, largest slew at a register 45.2 ps, wire 19531 um

The register arrivals by zone of the strip after repair (slow corner, ps)::

  register west      708   325.2   329.7   339.8
  register slice 0  1315   325.4   330.3   341.1
  register slice 1  1399   323.5   329.6   340.6
  register slice 2  1403   324.5   330.2   340.6
  register slice 3  1598   323.4   330.2   336.5
  register east     1091   327.4   330.1   335.6

The zone means lie within 0.7 ps of each other, so the intake at the west
end, the slices and the output registers at the east end see the same
insertion delay.

The bank clocks took three tries.

1. The bank gates were taken off the clock before the tree and tapped
   after it from a nearby tree net. The wrapper's ``ICGx1`` drove the
   bank's 25 fF clock pin in 194 ps with a 381 ps edge, which put the bank
   clocks 69 to 165 ps behind the registers instead of ahead::

     row[0].u_row.bank[0].u_key_bank.u_read_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)   193.9   439.9

   Fix: the 64 bank gates are swapped for ``ICGx5`` (same pins).
2. With larger gates, the nearby tree nets gave leads from -17 to +102 ps.
   A stage of the tree costs about 50 ps at the slow corner, and within
   60 um of a bank set there were only one or two levels to choose from.
3. A small tree of the banks' own from the middle of the trunk (root, row
   and set buffers, then the gates) arrived at about 300 ps, no earlier than
   the registers, for the same reason.

The structure kept has two levels fed from the trunk's first buffer at the
pin: a ``BUFx12f`` root in the middle of the strip and one ``BUFx12f`` for
each row, which drives the row's sixteen gates. Where a row's banks lead by
more than 58 ps, a delay buffer goes in front of the row's buffer; rows 1
and 2 took one each. After repair (slow corner, against the mean register
arrival of the slice):

==========  ==========================  ==============
Row slice   bank clock pins, ps (mean)  lead, ps
==========  ==========================  ==============
0           261.5 to 268.3 (264.2)      66.1
1           272.8 to 284.5 (278.6)      51.0
2           275.8 to 280.5 (278.9)      51.3
3           249.1 to 274.6 (262.8)      67.4
==========  ==========================  ==============

Repair moves the registers' arrival by 20 ps or more after the banks are
tapped, so rows 0 and 3 end 16 and 17 ps over the 50 ps aimed at. A second
pass of the tap after repair would bring them in.

Repair after the tree (constraints read again, hold margin 10 ps at the
fast corner)::

      final |     347 |    6081 |      281 |      0 |     5 |    +0.0% |   13.437 |        0.0 |      0 | ...
  [INFO RSZ-0032] Inserted 1621 hold buffers.

==================  ==============  ==============
Figure              engine-cts-01   engine-cts-02
==================  ==============  ==============
corners             slow            slow and fast
register latency,   341 to 380      323 to 341
slow corner, ps
register skew, ps   38.6            17.7
bank lead, ps       none            51 to 67
WNS, ps             +14.42          +13.44
worst hold, ps      +6.33 (slow)    +10.01 (both)
hold buffers        817             1,621
design area, um2    13,039          13,041
==================  ==============  ==============

The hold buffers doubled because hold is now repaired at the fast corner
with a 10 ps margin. Traced from the final netlist (engine-route-01, 2,837
of its 2,845 buffers), they sit in front of scan inputs (1,197), the
descriptor intake registers (758, behind the ports' minimum input delay of
0 ps), other register inputs (291), bank write data and addresses (276) and
logic (314). The paths from the banks' read data into the row's registers
took 34 of them.

Not checked here: the slew at the banks' clock pins at the typical corner
(sign-off's clocks check), and the bank lead on extracted wires.
