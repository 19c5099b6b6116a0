# Murphi models of the L2 link and the pipeline of the revisions and the derivative (run by hand, not in CI)

MODEL_DIR := $(BUILD)/murphi
MODEL_TIMEOUT := 300
MODEL_THREADS := 4
MODEL_RUNS := l2_link l2_link_credit1 pipeline pipeline_beat3 pipeline_final
MODEL_RUNS += pipeline_w256 pipeline_w256_invalidate pipeline_w256_fill

.PHONY: model
model: $(addprefix model-,$(MODEL_RUNS))

$(MODEL_DIR)/l2_link.m $(MODEL_DIR)/pipeline.m $(MODEL_DIR)/pipeline_final.m $(MODEL_DIR)/pipeline_w256.m: $(MODEL_DIR)/%.m: murphi/%.m
	mkdir -p $(@D)
	cp $< $@

# one credit, so that a store waits for a credit with another entry behind it
$(MODEL_DIR)/l2_link_credit1.m: murphi/l2_link.m
	mkdir -p $(@D)
	sed 's/^  CREDIT_COUNT: 2;/  CREDIT_COUNT: 1;/' $< > $@
	grep -q '^  CREDIT_COUNT: 1;' $@

# the watched chunk in the last beat, written together with the new tag
$(MODEL_DIR)/pipeline_beat3.m: murphi/pipeline.m
	mkdir -p $(@D)
	sed 's/^  WATCHED_BEAT: 0;/  WATCHED_BEAT: 3;/' $< > $@
	grep -q '^  WATCHED_BEAT: 3;' $@

# Broken copies of the final's model, each of which must fail with its error
MODEL_BROKEN := pipeline_final_unmarked pipeline_final_oldest pipeline_final_select_early pipeline_final_replay_ungated
MODEL_BROKEN += pipeline_w256_fill_depth4 pipeline_w256_merge_other pipeline_w256_same_chunk
model-broken-pipeline_final_unmarked model-broken-pipeline_final_oldest: MODEL_ERROR := forwarded load returned a wrong value
model-broken-pipeline_final_select_early: MODEL_ERROR := forwarded load returned a wrong value
model-broken-pipeline_final_replay_ungated: MODEL_ERROR := load hit returned a wrong value

# the forwarding rule as first stated, with no mark at an invalidation
$(MODEL_DIR)/pipeline_final_unmarked.m: murphi/pipeline_final.m
	mkdir -p $(@D)
	sed '/queue\[i\]\.marked then covered := false/d' $< > $@
	! grep -q 'marked then covered' $@

# each byte from the oldest matching store instead of the youngest
$(MODEL_DIR)/pipeline_final_oldest.m: murphi/pipeline_final.m
	mkdir -p $(@D)
	sed 's/^\( *\)forward\[b\] := \(.*\);$$/\1if !byte_matched then forward[b] := \2; end;/' $< > $@
	test $$(grep -c 'if !byte_matched then forward' $@) -eq 2

# forward disable read for the byte select in S2, a stage ahead of completion: a load
# that saw the bit set in S2 takes the cache's bytes
$(MODEL_DIR)/pipeline_final_select_early.m: murphi/pipeline_final.m
	mkdir -p $(@D)
	sed 's/^\( *\)next_s3\.forward := forward;$$/\1if disable_in \& s2.hit then next_s3.forward := s2.data; else next_s3.forward := forward; end;/' $< > $@
	test $$(grep -c 'if disable_in & s2.hit then next_s3.forward := s2.data;' $@) -eq 1

# forward disable left out of the replay causes, so only completion sees it
$(MODEL_DIR)/pipeline_final_replay_ungated.m: murphi/pipeline_final.m
	mkdir -p $(@D)
	sed 's/^\( *\)if !forwarding then$$/\1if !s3.covered then/' $< > $@
	test $$(grep -c 'if !s3.covered then' $@) -eq 1

# Derivative with 256-bit data SRAMs

# the other core's write and its invalidation, with one load, stores to chunks
# 0 to 2 and loads of chunks 0 and 2
$(MODEL_DIR)/pipeline_w256_invalidate.m: murphi/pipeline_w256.m
	mkdir -p $(@D)
	sed -e 's/^  INV_LIMIT: 0;/  INV_LIMIT: 1;/' -e 's/^  LOAD_LIMIT: 2;/  LOAD_LIMIT: 1;/' \
	  -e 's/^  STORE_CHUNKS: 4;/  STORE_CHUNKS: 3;/' -e 's/^  LOAD_CHUNK_STEP: 1;/  LOAD_CHUNK_STEP: 2;/' $< > $@
	test $$(grep -c -e '^  INV_LIMIT: 1;' -e '^  LOAD_LIMIT: 1;' -e '^  STORE_CHUNKS: 3;' -e '^  LOAD_CHUNK_STEP: 2;' $@) -eq 4

# Three store hits back to back and two refills back to back, the worst case
# of the refill buffer: three lines, three stores to chunk 0 and a queue of
# three, loads of chunks 0 and 2.
W256_FILL_SED := -e 's/^  LINE_COUNT: 2;/  LINE_COUNT: 3;/' -e 's/^  QUEUE_SIZE: 2;/  QUEUE_SIZE: 3;/' \
  -e 's/^  STORE_LIMIT: 2;/  STORE_LIMIT: 3;/' -e 's/^  STORE_CHUNKS: 4;/  STORE_CHUNKS: 1;/' \
  -e 's/^  LOAD_CHUNK_STEP: 1;/  LOAD_CHUNK_STEP: 2;/'

$(MODEL_DIR)/pipeline_w256_fill.m: murphi/pipeline_w256.m
	mkdir -p $(@D)
	sed $(W256_FILL_SED) $< > $@
	test $$(grep -c -e '^  LINE_COUNT: 3;' -e '^  QUEUE_SIZE: 3;' -e '^  STORE_LIMIT: 3;' -e '^  STORE_CHUNKS: 1;' -e '^  LOAD_CHUNK_STEP: 2;' $@) -eq 5

model-broken-pipeline_w256_fill_depth4: MODEL_ERROR := refill beat arrived at a full refill buffer
model-broken-pipeline_w256_merge_other model-broken-pipeline_w256_same_chunk: MODEL_ERROR := merge write left a wrong value in its word

# the refill buffer of the base's depth
$(MODEL_DIR)/pipeline_w256_fill_depth4.m: murphi/pipeline_w256.m
	mkdir -p $(@D)
	sed $(W256_FILL_SED) -e 's/^  FILL_DEPTH: 5;/  FILL_DEPTH: 4;/' $< > $@
	test $$(grep -c -e '^  LINE_COUNT: 3;' -e '^  STORE_LIMIT: 3;' -e '^  FILL_DEPTH: 4;' $@) -eq 3

# the merge register without the other chunk, which the write takes from the
# way's other-chunk register in its own cycle
$(MODEL_DIR)/pipeline_w256_merge_other.m: murphi/pipeline_w256.m
	mkdir -p $(@D)
	sed 's/^\( *\)data\[merge_way\]\[merge_word\] := merge_data;$$/\1data[merge_way][merge_word][half_of(merge_chunk)] := merge_data[half_of(merge_chunk)]; data[merge_way][merge_word][1 - half_of(merge_chunk)] := capture_other[merge_way];/' $< > $@
	test $$(grep -c ':= capture_other\[merge_way\];' $@) -eq 1

# the bypass from the store in S3 only for the same chunk, as in the base, so
# that a store to the other chunk of the word reads its other half from the array
$(MODEL_DIR)/pipeline_w256_same_chunk.m: murphi/pipeline_w256.m
	mkdir -p $(@D)
	sed 's/s3\.way = w & word_of(s3\.chunk) = word_of(s2\.chunk) then$$/s3.way = w \& s3.chunk = s2.chunk then/' $< > $@
	test $$(grep -c 's3\.way = w & s3\.chunk = s2\.chunk then' $@) -eq 1

# The link model ends every run, so a state with no enabled rule is a
# deadlock. The pipeline clock always ticks, so there a stall shows up as a
# state whose only successor is itself.
model-l2_link model-l2_link_credit1: MODEL_DEADLOCK := stuck
model-pipeline model-pipeline_beat3 model-pipeline_final: MODEL_DEADLOCK := stuttering
model-pipeline_w256 model-pipeline_w256_invalidate model-pipeline_w256_fill: MODEL_DEADLOCK := stuttering
model-broken-%: MODEL_DEADLOCK := stuttering

model-%: $(MODEL_DIR)/%.m
	@command -v rumur > /dev/null || { echo "model: rumur is not installed (apt-get install rumur)"; exit 1; }
	@command -v cc > /dev/null || { echo "model: no C compiler"; exit 1; }
	rumur --threads $(MODEL_THREADS) --deadlock-detection $(MODEL_DEADLOCK) --output $(MODEL_DIR)/$*.c $<
	cc -O2 -mcx16 -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	@status=0; timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$* > $(MODEL_DIR)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "model $*: timed out after $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$*.log; then \
	  grep -A2 'error trace for' $(MODEL_DIR)/$*.log; grep '^Rule' $(MODEL_DIR)/$*.log; \
	  echo "model $*: FAILED (exit $$status), trace in $(MODEL_DIR)/$*.log"; exit 1; \
	fi; \
	echo "model $*: passed, $$(grep -E '^\s+[0-9]+ states' $(MODEL_DIR)/$*.log | sed 's/^\s*//')"

# A broken copy passes only when the checker reports its error. A pass, a
# time-out or another error fails the target.
.PHONY: model-broken
model-broken: $(addprefix model-broken-,$(MODEL_BROKEN))

model-broken-%: $(MODEL_DIR)/%.m
	@command -v rumur > /dev/null || { echo "model: rumur is not installed (apt-get install rumur)"; exit 1; }
	@command -v cc > /dev/null || { echo "model: no C compiler"; exit 1; }
	rumur --threads $(MODEL_THREADS) --deadlock-detection $(MODEL_DEADLOCK) --output $(MODEL_DIR)/$*.c $<
	cc -O2 -mcx16 -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	@status=0; timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$* > $(MODEL_DIR)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "model $*: timed out after $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if grep -q 'No error found' $(MODEL_DIR)/$*.log; then echo "model $*: passed, but must fail"; exit 1; fi; \
	if ! grep -q 'failed: .*$(MODEL_ERROR)' $(MODEL_DIR)/$*.log; then \
	  grep -A2 'error trace for' $(MODEL_DIR)/$*.log; \
	  echo "model $*: did not report \"$(MODEL_ERROR)\", trace in $(MODEL_DIR)/$*.log"; exit 1; \
	fi; \
	echo "model $*: failed as expected ($(MODEL_ERROR)), $$(grep -c '^Rule' $(MODEL_DIR)/$*.log) steps in the trace"
