eco1-mutants-01: ECO 1's surviving mutants against counter_stop
================================================================

The sign-off command's mutant draw on the ECO's configuration (ssd_top-eco1)
left three survivors, all in the statistics counters. Each of them changes a
counter only near 0xFFFFFFFF, which no run of the sign-off command's bench
reaches. The release notes of release 1.2 say that ``counter_stop``, which
presets each counter near the top and runs only by make, catches all three.
Run eco1-mutants-01 shows that it does, in Verilator and in the four-state
simulator.

The run is ``make eco1-mutants-counter-stop``. It takes the ECO's patched
copy (``make eco1-src``) as it stands and copies it once for each mutant,
and once more unchanged as a control, under ``build/eco1-mutants/``. The
patched copy itself is only read. Each mutant is a patch in
``eco/eco1/mutants/`` that applies on top of the patched copy, with no fuzz.
The counter_stop run is then built and run in both simulators with the same
command lines as the ECO's own simulation targets (``make
eco1-sim-counters``), so the bench is built with ``COUNTER_PRESETS`` and
runs with seed 1, a 0.714 ns core clock and 3 threads.
The whole target took 123 to 139 s of wall time over three runs, most of it
in the four Verilator builds.

How the mutants were made
-------------------------

The module ``ssd_counter`` serves all seven counters, so a change to it would
mutate seven instances where the draw mutated one. Each patch instead appends
a copy of the module to ``ssd_counter.v`` with the one change, and the
patched ``ssd_ctl_regs.v`` instantiates the copy at the instance that the
draw names. The instance names stay as they are, so the bench's presets and
the draw's paths still reach the same registers.

=======  ===================================  =========================  ==============================================
Entry    Draw's change                        Instance                   Mutated copy
=======  ===================================  =========================  ==============================================
3        ssd_counter.v:38, bit 27 of the      ``u_rpt_drops0``           the next count goes to the register with bit
         next count's mux stuck at 0                                     27 tied to 0 (``m03.patch``)
13       ssd_counter.v:52, ``count[0]``       ``u_rpt_drops3.u_step``    the stop term reads ``&{count[31:1], 1'b0}``,
         stuck at 0 in ``&count``                                        the increment still reads ``count``
                                                                         (``m13.patch``)
24       ssd_counter.v:38, bit 26 of the      ``u_stale_reports``        as entry 3, bit 26 (``m24.patch``)
         next count's mux stuck at 0
=======  ===================================  =========================  ==============================================

The mux of line 38 drives the register's D input directly, so tying that bit
of its output to 0 is the draw's stuck-at. For entry 13 only the reduction
sees the stuck bit, as in the draw, and the counter's own bit 0 is intact.

Results
-------

The unmutated control passed in both simulators (``run counter_stop: 0
errors``, ``BENCH PASS``). Every mutant ended in ``BENCH FAIL`` with
mismatches found by the bench's own checks, and only at the address of the
mutated counter, which also shows that the other six counters were left
alone.

=======  =========================  =========  =========  ===========
Mutant   Instance                   Verilator  Simulator  Verdict
=======  =========================  =========  =========  ===========
3        ``u_rpt_drops0``           caught     caught     caught
13       ``u_rpt_drops3``           caught     caught     caught
24       ``u_stale_reports``        caught     caught     caught
=======  =========================  =========  =========  ===========

Both simulators gave the same lines, for example::

  m03  ERROR: transfer 2: read of 0010 returned f0000002, expected ffffffff
       ERROR: transfer 3: clear of 0010 returned f0000003, expected ffffffff
  m13  ERROR: transfer 20: read of 0013 returned 00000002, expected ffffffff
       ERROR: transfer 21: clear of 0013 returned 00000003, expected ffffffff
       ERROR: transfer 24: clear of 0013 returned 00000004, expected ffffffff
  m24  ERROR: transfer 27: read of 0014 returned f800000a, expected ffffffff
       ERROR: transfer 28: clear of 0014 returned f800000b, expected ffffffff
  eco1 mutants: no survivor

With entries 3 and 24 the counter preset to 0xFFFFFFFD loses its bit when
the count carries into it and reads 0xF0000002 or 0xF800000A where the bench
expects the stopped value. With entry 13 the stop never holds, so the
counter wraps through zero and reads 2.

How the target decides
----------------------

A run counts as caught only when the bench printed its start line, at least
one of its own ``ERROR`` lines and ``BENCH FAIL`` as its last line. A patch
that does not apply, a failed build, a run that stops without ``BENCH PASS``
or ``BENCH FAIL``, a time-out (600 s a run) or a bench error before the run
starts is an error and fails the target, and so does a control that does not
pass. A survivor is listed and does not fail it. Each of these outcomes was
seen once, on temporary patches kept outside the repository: a comment-only
change was listed as surviving in both simulators, a patch whose context was
not in the copy and a syntax error were errors, a case file of another
format (the bench's set-up error) was an error and not a catch, a source
copy with entry 3 already in it failed the control, and a 0.1 s time limit
failed the control as a time-out.

Not checked
-----------

* The sign-off command's record of the draw is unchanged: its bench does not
  hold ``counter_stop``, so entries 3, 13 and 24 still read "survived"
  there, and this run is the evidence that the bench catches them.
* Only the three drawn survivors were run. The same faults at other bits or
  at the other counters were not drawn and were not tried here.
* The runs are on the RTL alone, with one seed, from X (no random start
  state) and at the release's clock. The presets force a register, so no
  netlist run is possible.
* The mutants are written in Verilog from the draw's description, not taken
  from the sign-off command's own mutated netlist.
