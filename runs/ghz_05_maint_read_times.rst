Times of test=maint's six reads at 1.0 ns
=========================================

The speed grade's sign-off stays open on one check of the testbench's ``test=maint``: its stream of 512 hits must
still be going when the last of six reads of ``LOADS`` on the maintenance port ends (run records "Sign-off of the
speed grade" and "Release attempt with the speed grade"). This run measures by how much it misses, so that the
testbench's owner can size a longer stream.

``make ghz-maint_read_times`` (``tools/maint_read_times.sh``) ran at commit 24e1e38 on the speed grade's tree, in
the four-state simulator with seed 1. It copies the testbench into ``build/ghz/maint_read_times/``, prints a line
when the stream is queued and after each read, and runs ``test=maint`` at 1.0 and 1.25 ns with ``clk_mnt`` at
10 ns as always. The testbench itself is not changed. Excerpt of its output:

::

  period 1.000 ns: 512 hits queued at 9179.000 ns
    read 0 ends at 9279.000 ns after 92.000 ns (9.2 maintenance cycles), 412 hits still queued
    read 1 ends at 9379.000 ns after 100.000 ns (10.0 maintenance cycles), 312 hits still queued
    ...
    read 5 ends at 9779.000 ns after 100.000 ns (10.0 maintenance cycles), 0 hits still queued
    six reads end 600.000 ns after the stream starts, which the stream of 512 hits lasts 512.000 ns; a stream
    still going then needs at least 601 hits
    BENCH FAIL (1 errors)
  period 1.250 ns: 512 hits queued at 9248.750 ns
    read 0 ends at 9358.750 ns after 100.000 ns (10.0 maintenance cycles), 424 hits still queued
    ...
    read 5 ends at 9858.750 ns after 100.000 ns (10.0 maintenance cycles), 24 hits still queued
    six reads end 610.000 ns after the stream starts, which the stream of 512 hits lasts 640.000 ns; a stream
    still going then needs at least 489 hits
    BENCH PASS

==============================  =================  =================
figure                          1.25 ns (800 MHz)  1.0 ns (1 GHz)
==============================  =================  =================
one read, four-phase            10 cycles, 100 ns  10 cycles, 100 ns
six reads from the stream's     610 ns             600 ns
start
stream of 512 hits              640 ns             512 ns
hits left after the last read   24                 0 (ran out 88 ns
                                                   before)
fewest hits that would pass     489                601
==============================  =================  =================

Each read takes ten cycles of the 100 MHz maintenance clock at either core period, so the six reads take the same
600 to 610 ns, while the stream shrinks with the period. The block answers every read and the values are right;
the run's one error is the test's own check. A stream of at least 601 hits passes at 1.0 ns; the stand-in's 1,024
(``ghz/maint_stream_bench.patch``) leaves room for a slower read. Shortening the block's handshake would change the
maintenance port's behaviour, which the speed grade keeps as the ECO revision's, so the fix is the testbench's,
and the testbench is locked.

The script was seen to fail on a bad input: run on a copy of the sources in which the ECO testbench patch had been
applied a second time (its hunks half rejected), the simulation did not build, and it stopped with
``MAINT_READ_TIMES FAIL: period 1.0 ns: 0 start lines, 0 read lines and 0 results``.
