# Early sign-off of the constraints and taps on the placed design

DEF ?= $(BUILD)/flow/place_global/$(TOP).def

.PHONY: early
early: $(DEF)
	mkdir -p $(BUILD)/early
	signoff run signoff/$(TOP).toml --early $(DEF) > $(BUILD)/early/early.log 2>&1; status=$$?; \
	  cat $(BUILD)/early/early.log; exit $$status
