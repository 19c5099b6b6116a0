# Own simulations in Poppy

.PHONY: fourstate
fourstate:
	bash tools/fourstate.sh --out $(BUILD)/fourstate
