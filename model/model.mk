# Protocol models, run outside CI

MODEL_DIR ?= model
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300

# Message model runs: name, core resets, media resets, host writes
MESSAGE_RUNS := none:0:0:4 core:1:0:3 media:0:1:4 both:1:1:2
MESSAGE_LOGS := $(foreach run,$(MESSAGE_RUNS),$(MODEL_BUILD)/wcb_messages_$(word 1,$(subst :, ,$(run))).log)

# Set the reset bounds and the write budget of one message run
define message_run
$(MODEL_BUILD)/wcb_messages_$(1).m: $(MODEL_DIR)/wcb_messages.m
	@mkdir -p $(MODEL_BUILD)
	sed -e 's/^  CORE_RESETS: .*/  CORE_RESETS: $(2);/' \
	    -e 's/^  MEDIA_RESETS: .*/  MEDIA_RESETS: $(3);/' \
	    -e 's/^  WRITES: .*/  WRITES: $(4);/' $$< > $$@
endef
$(foreach run,$(MESSAGE_RUNS),$(eval $(call message_run,$(word 1,$(subst :, ,$(run))),$(word 2,$(subst :, ,$(run))),$(word 3,$(subst :, ,$(run))),$(word 4,$(subst :, ,$(run))))))

# Pipeline model runs: name, block addresses, ways, writes, snoops in
# flight, snoops offered (0: no limit), wait bound (0: waits not counted)
PIPELINE_RUNS := ownership:3:2:3:1:0:0 snoops:2:2:3:3:3:0 starvation:2:2:3:2:0:8 stream:1:1:3:3:0:8
PIPELINE_LOGS := $(foreach run,$(PIPELINE_RUNS),$(MODEL_BUILD)/wcb_pipeline_$(word 1,$(subst :, ,$(run))).log)

# Set the sizes of one pipeline run and check that every setting took
define pipeline_run
$(MODEL_BUILD)/wcb_pipeline_$(1).m: $(MODEL_DIR)/wcb_pipeline.m
	@mkdir -p $(MODEL_BUILD)
	sed -e 's/^  ADDRS: .*/  ADDRS: $(2);/' \
	    -e 's/^  WAYS: .*/  WAYS: $(3);/' \
	    -e 's/^  WRITES: .*/  WRITES: $(4);/' \
	    -e 's/^  SNOOPS_IN_FLIGHT: .*/  SNOOPS_IN_FLIGHT: $(5);/' \
	    -e 's/^  SNOOPS: .*/  SNOOPS: $(6);/' \
	    -e 's/^  CHECK_WAITS: .*/  CHECK_WAITS: $(if $(filter 0,$(7)),false,true);/' \
	    -e 's/^  WAIT_BOUND: .*/  WAIT_BOUND: $(if $(filter 0,$(7)),1,$(7));/' $$< > $$@.tmp
	@for setting in 'ADDRS: $(2);' 'WAYS: $(3);' 'WRITES: $(4);' 'SNOOPS_IN_FLIGHT: $(5);' 'SNOOPS: $(6);' 'CHECK_WAITS: ' 'WAIT_BOUND: '; do \
	  grep -q "^  $$$$setting" $$@.tmp || { echo "model: $(1) misses the setting $$$$setting"; exit 1; }; done
	mv $$@.tmp $$@
endef
$(foreach run,$(PIPELINE_RUNS),$(eval $(call pipeline_run,$(word 1,$(subst :, ,$(run))),$(word 2,$(subst :, ,$(run))),$(word 3,$(subst :, ,$(run))),$(word 4,$(subst :, ,$(run))),$(word 5,$(subst :, ,$(run))),$(word 6,$(subst :, ,$(run))),$(word 7,$(subst :, ,$(run))))))

.PHONY: model
model: $(MESSAGE_LOGS) $(PIPELINE_LOGS)

# Generate, compile and run one verifier. A found error, a time-out or a
# missing summary line fails the target.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.m
	@echo "model: generating $*"
	rumur --threads $(MODEL_THREADS) --deadlock-detection off --output $(MODEL_BUILD)/$*.c $<
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@echo "model: checking $*"
	@start=$$(date +%s); \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $@.tmp 2>&1; status=$$?; \
	  grep -v '^	 thread' $@.tmp | tail -n 4; \
	  echo "model: $* took $$(( $$(date +%s) - start )) s"; \
	  if [ $$status -ne 0 ]; then echo "model: $* FAILED (exit $$status), see $@.tmp"; exit 1; fi; \
	  grep -q "No error found" $@.tmp || { echo "model: $* has no clean summary"; exit 1; }; \
	  mv $@.tmp $@
