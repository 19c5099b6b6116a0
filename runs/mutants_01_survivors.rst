Mutants 15 and 17
=================

The third whole sign-off run left two of its 30 mutants over all modules alive. Mutant 15 inverts ``replay_wait``
in ``replay_blocked``, and mutant 17 inverts ``perform`` in ``read_perform`` of the maintenance unit. Both changed
only what the interface description then left free, so the verification plan listed them as survivors that no
test could catch.

We ran the testbench on copies of the RTL with each mutant to see what reaches the ports. With mutant 15 a
request that waits for a queued store, a full store queue or an open miss goes round the pipeline every 3 cycles
instead of waiting, so it is answered 3, 4 or 6 cycles after the credit or last beat that ends its wait, where the
RTL answers after exactly 5. With mutant 17 the read holding register is loaded in every ``clk`` cycle but that of
the access, so a read returns the register as it stood in the last cycle before ``mnt_ack`` rises, where the RTL
takes it more than 20 ns earlier. The interface description now gives both rules as the frozen RTL has them
(sections Latency and Handshake). The testbench checks the answer cycle of 24 replayed loads and stores in
``test=ordering``, and bounds every counter read by the events up to 20 ns before ``mnt_ack`` rises, with six reads
of ``LOADS`` during a stream of hits in ``test=maint``. The RTL is unchanged.

The run of the design, bench, coverage and mutant checks on the testbench of commit 916533f ended::

   PASS  design       14 of 14 items passed, 10 s
   PASS  bench        16 of 16 items passed, 225 s
   PASS  coverage     3 of 3 items passed, 225 s
   PASS  mutants      2 of 2 items passed, 382 s
   SIGNOFF PARTIAL fantail_l1d (not signed off): 4 passed; not run: lock, gatesim, size, equiv, ...

The draw is the same as before, and no other mutant changed its verdict. The failing lines of the two mutants were::

   ERROR load id 3 ea 0000000010000c18 answered 3 cycles after its wait ended in cycle 4259 (accepted in 4252), expected 5
   ERROR counter 08 reads 1299, expected 1294 to 1297

============================  =====================  =====================
figure                        third whole run        this run
============================  =====================  =====================
mutants over all modules      28 of 30               30 of 30
mutants in control logic      20 of 20               20 of 20
lines, branches               100%, 100%             100%, 100%
RTL simulation, twelve runs   5.2 s                  5.2 s
cycles of ``test=ordering``   5,127                  5,663
cycles of ``test=maint``      86,431                 86,999
============================  =====================  =====================

The netlist runs and the layout checks of the sign-off were not part of this run, so the twelve runs of the new
testbench have not been run on the synthesized and final netlists. Run by hand in the four-state simulator on the
RTL, all twelve pass.
