Model of the 256x256 data SRAM
==============================

The derivative with 256-bit data SRAMs uses the kit's ``fakeram7_256x256``, which ships with a Verilog view that
ORs the write data into the word and drives X on an idle cycle. We wrote ``tb/sram/fakeram7_256x256.sv`` from its
Liberty and LEF (256 words of 256 bits, one read-write port, no write mask, the pins ``clk``, ``ce_in``, ``we_in``,
``addr_in[7:0]``, ``wd_in[255:0]`` and ``rd_out[255:0]``, 523 signal pins in the LEF) with the behaviour of the
project's other SRAM models: a write replaces the word, read data comes the cycle after an enabled read and holds
while the macro is idle.

Trial before the RTL uses it
----------------------------

The derivative's RTL was not written yet, so the model was tried under the ECO revision's RTL. The trial patch
``tests/cases/w256_model_try.patch`` changes only the data SRAM wrapper: each 256x128 becomes a 256x256 that holds
the chunk in bits 127:0 and its complement in bits 255:128, and a read at an even address returns the lower half and
one at an odd address the complement of the upper half. Every data value that the testbench checks therefore passes
through one half or the other of the model.

The tree was built with that patch and the derivative's tool patch (``make w256_tree W256_PATCHES="tests/cases/
w256_model_try.patch tools/w256.patch"`` into a build folder of its own), and ``signoff run --only design,bench`` ran
on a copy of the derivative's configuration pointed at that tree, at commit d6bc598 with 4 threads:

::

   PASS  design       14 of 14 items passed, 7 s
   PASS  bench        16 of 16 items passed, 116 s
   figures: bench_cycles=9743 bench_access_rate_pct=99.98 bench_load_gbps=3.199

The same run with a copy of the model in which bit 128 of every written word is stored as 0 failed every bench run,
for example ``test=basic``: ``load id 1 ea 00000000100000b0 byte 0 is bf, allowed be``.

Not checked here: the model's timing, which sign-off takes from the Liberty.
