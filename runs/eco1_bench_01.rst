ECO revision, testbench and mutants
===================================

This run put the ECO revision's bench patch under make and checked it against the interface description, section
Forward disable (ECO revision). ``make eco1_tree`` now applies ``eco/eco1_bench.patch`` after ``eco/eco1.patch``,
whose RTL part is unchanged. The function checks of ``signoff/fantail_l1d_final_eco1.toml`` (design, bench,
coverage, mutants and the new faults) were run on the tree that it builds.

The bench patch as we found it passed all twelve runs in Verilator, ``test=reset_mnt`` included, so its last fix
(``MODE`` reads 0x5 after a core reset that no write follows) was right and needed no change. Two things were
wrong all the same. The workload printed 100.02% and 3.203 GB/s instead of the final's 99.98% and 3.199 GB/s,
because the two ``MODE`` accesses that every run now makes at start-up let 160 more cycles of random draws pass
before the test began, so the workload drew other traffic. The random state is now put back after those
accesses, and the workload window is again that of the final (4,363 accepted, 272 refill beats, 1,364 store hits).
The other was coverage of the list of cases. The old window test put one covered load at fixed offsets after
``mnt_req`` rose, and most of them fell inside the window, where a load is not timed, so no load was checked in
S3, S2 or S1 of the access cycle. Several covering stores, a credit in the load's S2 cycle, an open miss on the
line, the covered load after ``rst_n`` with the credits held, and ``rst_mnt_n`` with the bit set had no case.

We added those cases (the verification description, section Forward disable (ECO revision), lists them). The
access cycle of a write is derived from the request path of the interface description. The load accepted at the
first ``clk`` edge more than 10 ns after the capture edge is the first to act on the new value. Four copies of the
RTL patch were run against both versions of the bench in the four-state simulator, twelve runs each:

==================================================  ===============  ===============
copy of the RTL patch                               previous bench   this bench
==================================================  ===============  ===============
gate inverted (``s3_covered & forward_disable``)    10 runs fail     10 runs fail
gate dropped (``s3_forward = s3_covered``)          3 runs fail      4 runs fail
bit reset to 0                                      12 runs fail     12 runs fail
bit 2 read back as 0                                12 runs fail     12 runs fail
``load_forward_done`` on the ungated bit            passes           1 run fails
``load_allocate`` on the ungated bit                passes           1 run fails
bit registered once more (a cycle late)             passes           1 run fails
gate put on the S2 register                         passes           1 run fails
==================================================  ===============  ===============

The two late ones fail only in the window cases, for example::

   ERROR write setting bit 2, phase 0: the first covered load held back was accepted in cycle 6689, the launch edge is 6688

Writing the window case we met a fault of Verilator. In a task with delays, a class handle copied from a variable
declared inside a ``foreach`` body followed that variable into the later passes, so the first held load was
always reported as the last. The case keeps the index instead, and both simulators agree on it.

The sign-off's mutants (default draw) were caught 30 of 30 over all modules and 20 of 20 in control logic, before
and after the change, with 100% of 621 lines and 228 branches. The draw does not reach the gated term itself
(``s3_forward`` appears only in two readers, mutants 24 and 99), so three faults of ``eco/eco1.patch`` were added to
the configuration, and each fails the bench::

   PASS  faults       3 of 3 items passed, 603 s
   gate_inverted     caught by bench:run/test=store_chunk ... 1 covered loads not answered within 400 cycles with the credits held
   gate_dropped      caught by bench:run/test=store_chunk ... answered in cycle 12741 with forwarding disabled, before the credit of a covering store
   allocate_ungated  caught by bench:run/test=store_chunk ... 1 requests not answered within 2000 cycles

A second draw (``--seed 2``) first caught only 26 of 30 and 19 of 20. Two survivors dropped one GSID bit of one
segment entry from the lookup, and one let ``mnt_ack`` fall while the master still held ``mnt_req``.
``test=segments`` now starts with a sweep of every GSID bit of every entry, and ``test=maint`` holds ``mnt_req`` 1 to
3 cycles after the acknowledge, which catches all three. The two left (mutants 30 and 109) change only how the tag
sweep clears the pseudo-LRU tree of one set, which no port can show (the verification description gives the
argument).

Results
-------

Twelve runs on the RTL of the ECO revision, in Verilator through the sign-off (before, ``build/signoff/eco1_fn``,
after, ``build/signoff/eco1_mut2``) and in the four-state simulator (``make eco1-bench_sim``, after). The two
simulators draw different random streams, so their cycle counts differ.

=======================================  =======  =======  ======  =========  ======
run                                      Verilator                  simulator
---------------------------------------  ------------------------  -----------------
\                                        before   after    result  after      result
=======================================  =======  =======  ======  =========  ======
``test=basic``                             1,839    1,831  pass        1,839  pass
``test=store_chunk``                      13,559   24,327  pass       24,311  pass
``test=refill_race``                      47,551   47,543  pass       47,495  pass
``test=ordering``                          6,319    6,031  pass        6,183  pass
``test=invalidate``                        7,607    7,679  pass        7,679  pass
``test=segments``                          4,111    4,951  pass        4,959  pass
``test=maint``                            98,880   99,800  pass       99,736  pass
``test=reset_core``                       17,167   17,183  pass       17,271  pass
``test=reset_mnt``                        21,455   22,359  pass       22,327  pass
``test=random +seed=1``                   32,103   32,295  pass       31,863  pass
``test=random +seed=2 +alloc_off=1``      33,319   33,279  pass       33,583  pass
``test=workload``                          9,735    9,743  pass        9,727  pass
=======================================  =======  =======  ======  =========  ======

Every run passed before and after in both simulators. The same twelve runs with ``+forwarding=0``, where the bit
stays set and the base's expectations apply, also pass in the four-state simulator. ``+test=forward_disable``
runs the new cases alone (13,168 cycles, passing in both).

==================================  ====================  ====================
figure                              before                after
==================================  ====================  ====================
workload access rate                100.02%               99.98%
workload load bandwidth             3.203 GB/s            3.199 GB/s
RTL simulation, twelve runs         7.7 s                 8.9 s
mutants, default draw               30 of 30, 20 of 20    30 of 30, 20 of 20
mutants, ``--seed 2``               not run               29 of 30, 19 of 20
lines, branches                     100%, 100%            100%, 100%
faults planted by hand              none                  3 of 3 caught
==================================  ====================  ====================

The four-state simulator's workload prints 100.00% and 3.312 GB/s, since its random stream gives other traffic.

Not run or not checked
----------------------

* The bench did not run on netlists (gatesim). The ECO stage has no routed netlist yet, and the synthesized one
  was not built for this run. Every other sign-off check of the configuration was left out.
* The sign-off has twelve runs at most, so ``test=forward_disable`` is not a run of its own and its cases end
  ``test=maint``, which now takes 99,800 of the watchdog's 120,000 cycles.
* The bit acting a cycle late, or at the S2 register, was checked by hand and has no fault entry, because a fault
  of that form needs a new hunk in the RTL patch.
* The first covered load after a core reset is the third request after ready rises, since a segment and a
  covering store must come first.
* The bit's value after scan shift is not simulated.
* The benches of the base and of the final are unchanged, so the two GSID mutants and the ``mnt_ack`` mutant of
  the review draw would still survive there.
* ``runs/runs.csv`` holds layout figures only, so this run has no row there.
