# Own simulations in Poppy

.PHONY: fourstate
fourstate:
	bash tools/fourstate.sh --out $(BUILD)/fourstate

# Every bench run of design.json in the simulator. make eco1-bench_sim runs those of the ECO revision, and
# BENCH_EXTRA adds plusargs to every run (for example BENCH_EXTRA=+forwarding=0).
BENCH_EXTRA ?=
.PHONY: bench_sim
bench_sim:
	bash tools/bench_sim.sh --design design.json --out $(BUILD)/bench_sim --extra "$(BENCH_EXTRA)"
