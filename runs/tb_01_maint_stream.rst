Sign-off of all four with the longer stream under test=maint
============================================================

The testbench's ``test=maint`` now holds a stream of 1,024 hits under its six reads of ``LOADS``, in place of 512
(design review R56; the verification description, section Speed grade of 1 GHz). The testbench changes for all four
configurations, so each was signed off again on its layout. Nothing that feeds a layout changed: since commit
e9927cb, whose speed grade was signed off in the run record "Sign-off of the speed grade", only the testbench, the
pending list, make targets, the CI and sign-off step lists and documents changed.

Runs
----

At commit e102ea8, in the working tree with the build folder of the run record "Whole sign-off again on a fresh
build folder" (made at 19ddc9e). ``make final``, ``make final-final``, ``make eco1-synth eco1_layout`` and ``make
eco1_start ghz-final`` took 4.5 minutes together and redid no stage of the flow, since no stage's inputs had
changed. Then ``signoff run`` ran on each of the four configurations, the four side by side with 4 threads each,
without ``--record`` and without the release bars, into their default folders. They took 40 (base) to 58 minutes
(speed grade).

::

   SIGNOFF PASS fantail_l1d: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fantail_l1d_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS fantail_l1d_final_eco1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS fantail_l1d_final_1ghz: 31 passed; not applicable: antenna, rebuilt, levels

Every record check passed 18 of 18 against ``runs/signoff.csv``, and every recorded figure came out equal to its
recorded value (power differs only in digits beyond those recorded), so ``runs/signoff.csv`` is not written again.
The speed grade, which stood at SIGNOFF OPEN on ``test=maint`` alone, now passes with nothing pending.

==========================  ==========  ==========  ==============  ==================  =========  ==============
configuration               bench       gate level  lines,          mutants, all and    faults     ``test=maint``
                                                    branches        control                        cycles
==========================  ==========  ==========  ==============  ==================  =========  ==============
base                        16 of 16    24 of 24    594/594,        30 of 30, 20 of 20  (none)     87,431
                                                    219/219
final                       16 of 16    24 of 24    619/619,        30 of 30, 20 of 20  (none)     87,471
                                                    228/228
ECO revision                16 of 16    24 of 24    621/621,        30 of 30, 20 of 20  3 of 3     100,256
                                                    228/228
speed grade, 1.0 ns         16 of 16    24 of 24    621/621,        30 of 30, 20 of 20  3 of 3     108,070
                                                    228/228
==========================  ==========  ==========  ==============  ==================  =========  ==============

Bench is sign-off's check of the twelve runs in Verilator with its dut, clock and reset items; gate level is the
twelve runs on the synthesized and on the routed netlist. Every mutant check set 10 mutants aside by its own rule
and redrew them, and proved 1 equivalent.

Other runs at the same commit
-----------------------------

* ``make released_layouts``: ``RELEASED LAYOUTS PASS: base and final as in release 1.2`` (the base's and the
  final's routed DEFs byte for byte those built from bf84c88).
* Four-state simulator, every run of the testbench: ``make bench_sim``, ``make final-bench_sim``, ``make
  eco1-bench_sim`` and ``make ghz-bench_sim``, 12 of 12 each. ``test=maint`` took 87,479 cycles on the final,
  100,240 on the ECO revision and 108,120 on the speed grade there.
* ``make ghz-maint_read_times`` on the current testbench: each read still takes ten maintenance cycles, and the six
  end 600 ns after the stream starts at 1.0 ns and 610 ns at 1.25 ns, with 424 and 536 hits still queued; both runs
  print ``BENCH PASS``.
