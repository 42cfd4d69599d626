# ==============================================================================
# Makefile : protocol models checked with rumur
# ==============================================================================

BUILD   ?= ../build/model
THREADS ?= 4
LIMIT   ?= 300
RUMUR   ?= rumur
CC      ?= cc
CFLAGS  ?= -O2 -mcx16

.DEFAULT_GOAL := all

# Each run takes its own threads, so runs go one at a time
.NOTPARALLEL:

# ------------------------------------------------------------------------------
# Runs with the engine's rules, which must pass
# ------------------------------------------------------------------------------

ENGINE_RUNS := messages_traffic messages_reset messages_writes \
               pipeline_lines pipeline_channels pipeline_writes pipeline_epochs \
               lookup_acks lookup_unsent

messages_traffic:  MODEL := rce_messages.m
messages_traffic:  SET   := LONG_WRITES=false CORE_RESET=false
messages_reset:    MODEL := rce_messages.m
messages_reset:    SET   := LONG_WRITES=false NET_SIZE=1
messages_writes:   MODEL := rce_messages.m
messages_writes:   SET   := CORE_RESET=false NET_SIZE=1
messages_writes:   LIVE  := no

pipeline_lines:    MODEL := rce_pipeline.m
pipeline_lines:    SET   := LINE_CAP=2 NET_SIZE=1 SETTINGS=false HOST_STALLS=false
pipeline_lines:    LIVE  := no
pipeline_channels: MODEL := rce_pipeline.m
pipeline_channels: SET   := LINE_CAP=1
pipeline_writes:   MODEL := rce_pipeline.m
pipeline_writes:   SET   := WRITE_KINDS=2 LINE_CAP=1 NET_SIZE=1
pipeline_writes:   LIVE  := no
pipeline_epochs:   MODEL := rce_pipeline.m
pipeline_epochs:   SET   := EPOCHS=true LINE_CAP=1 NET_SIZE=1
pipeline_epochs:   LIVE  := no
lookup_acks:       MODEL := rce_lookup.m
lookup_acks:       SET   := UNSENT=false FAILURES=false
lookup_unsent:     MODEL := rce_lookup.m
lookup_unsent:     SET   := SLOTS=7 HOLDS=false

# ------------------------------------------------------------------------------
# Runs with the plan's original rules, which must fail with the named error
# ------------------------------------------------------------------------------

PLAN_RUNS := plan_messages_case1 plan_messages_case2 plan_messages_case3 \
             plan_messages_dr4 plan_messages_case5 \
             plan_pipeline_case1 plan_pipeline_case2 plan_pipeline_case3 \
             plan_pipeline_case4 plan_pipeline_case6 plan_pipeline_dr4 \
             plan_pipeline_dr6 plan_pipeline_taken_read plan_pipeline_freed_read \
             plan_pipeline_retired_take

plan_messages_case1:        MODEL  := rce_messages.m
plan_messages_case1:        SET    := CORE_RESET=false NET_SIZE=1 WRITE_ERROR_BITS=false
plan_messages_case1:        EXPECT := clean completion for a write|completion does not report
plan_messages_case2:        MODEL  := rce_messages.m
plan_messages_case2:        SET    := LONG_WRITES=false CORE_RESET=false RETIRE_WRITTEN=false
plan_messages_case2:        EXPECT := table write lands on a slot
plan_messages_case3:        MODEL  := rce_messages.m
plan_messages_case3:        SET    := LONG_WRITES=false CORE_RESET=false UNSENT_BIT=false
plan_messages_case3:        EXPECT := line of a disabled or failed group sent
plan_messages_dr4:          MODEL  := rce_messages.m
plan_messages_dr4:          SET    := LONG_WRITES=false CORE_RESET=false HELD_NO_RETIRE=false
plan_messages_dr4:          EXPECT := write-back lands
plan_messages_case5:        MODEL  := rce_messages.m
plan_messages_case5:        SET    := LONG_WRITES=false NET_SIZE=1 DRAIN_WRITTEN=false
plan_messages_case5:        EXPECT := ack from before the core reset

plan_pipeline_case1:        MODEL  := rce_pipeline.m
plan_pipeline_case1:        SET    := WRITE_KINDS=2 LINE_CAP=1 NET_SIZE=1 WRITE_ERROR_BITS=false
plan_pipeline_case1:        EXPECT := clean completion for a write|completion does not report
plan_pipeline_case2:        MODEL  := rce_pipeline.m
plan_pipeline_case2:        SET    := LINE_CAP=1 RETIRE_WRITTEN=false
plan_pipeline_case2:        EXPECT := table write lands on a slot
plan_pipeline_case3:        MODEL  := rce_pipeline.m
plan_pipeline_case3:        SET    := LINE_CAP=1 UNSENT_BIT=false
plan_pipeline_case3:        EXPECT := line of a disabled or failed group sent
plan_pipeline_case4:        MODEL  := rce_pipeline.m
plan_pipeline_case4:        SET    := EPOCHS=true LINE_CAP=1 NET_SIZE=1 SWEEP_EPOCHS=4
plan_pipeline_case4:        EXPECT := full epoch wrap
plan_pipeline_case6:        MODEL  := rce_pipeline.m
plan_pipeline_case6:        SET    := LINE_CAP=1 SCAN_SKIPS_HELD=false
plan_pipeline_case6:        EXPECT := entry older than the table|slot that the retransmit engine holds
plan_pipeline_dr4:          MODEL  := rce_pipeline.m
plan_pipeline_dr4:          SET    := LINE_CAP=2 NET_SIZE=1 SETTINGS=false HOST_STALLS=false HELD_NO_RETIRE=false
plan_pipeline_dr4:          EXPECT := write-back lands
plan_pipeline_dr6:          MODEL  := rce_pipeline.m
plan_pipeline_dr6:          SET    := LINE_CAP=1 SCAN_WRITTEN=false
plan_pipeline_dr6:          EXPECT := scanner reads an unwritten slot
plan_pipeline_taken_read:   MODEL  := rce_pipeline.m
plan_pipeline_taken_read:   SET    := LINE_CAP=1 SCAN_DROPS_TAKEN=false
plan_pipeline_taken_read:   EXPECT := slot that the retransmit engine holds
plan_pipeline_freed_read:   MODEL  := rce_pipeline.m
plan_pipeline_freed_read:   SET    := LINE_CAP=1 SCAN_DROPS_FREED=false
plan_pipeline_freed_read:   EXPECT := timeout raised for a line that its slot no longer holds
plan_pipeline_retired_take: MODEL  := rce_pipeline.m
plan_pipeline_retired_take: SET    := LINE_CAP=1 TAKE_AFTER_RETIRE=false
plan_pipeline_retired_take: EXPECT := engine reads an unwritten slot

$(PLAN_RUNS): THREADS := 1

# ------------------------------------------------------------------------------
# Runs with a wrong successor lookup, which must fail with the named error
# ------------------------------------------------------------------------------

LOOKUP_RUNS := lookup_late_answer lookup_stale_pick lookup_moved_wait

lookup_late_answer: MODEL  := rce_lookup.m
lookup_late_answer: SET    := UNSENT=false FAILURES=false HOLDS=false ANSWER_IN_TWO=false
lookup_late_answer: EXPECT := waiting second line is not answered
lookup_stale_pick:  MODEL  := rce_lookup.m
lookup_stale_pick:  SET    := UNSENT=false FAILURES=false HOLDS=false PICK_CYCLE_FLAGS=false
lookup_stale_pick:  EXPECT := retire view agrees
lookup_moved_wait:  MODEL  := rce_lookup.m
lookup_moved_wait:  SET    := UNSENT=false FAILURES=false HOLDS=false ANSWERED_MOVES=false
lookup_moved_wait:  EXPECT := waiting fourth line is not answered

$(LOOKUP_RUNS): THREADS := 1

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

.PHONY: all engine plan lookup clean $(ENGINE_RUNS) $(PLAN_RUNS) $(LOOKUP_RUNS)

all: engine plan lookup
	@printf '\n%-28s %10s %8s  %s\n' run states seconds verdict
	@cat $(addprefix $(BUILD)/,$(addsuffix .result,$(ENGINE_RUNS) $(PLAN_RUNS) $(LOOKUP_RUNS)))

engine: $(ENGINE_RUNS)

plan: $(PLAN_RUNS)

lookup: $(LOOKUP_RUNS)

clean:
	rm -rf $(BUILD)

# One run: set the constants, drop the liveness property where it is not
# checked, generate and compile the verifier, run it under the time limit and
# compare the outcome with the one expected. A run that ends any other way
# fails the make.
$(ENGINE_RUNS) $(PLAN_RUNS) $(LOOKUP_RUNS):
	@mkdir -p $(BUILD)
	@sed $(foreach s,$(SET),-e 's/^\(  $(word 1,$(subst =, ,$(s))) *:\).*;/\1 $(word 2,$(subst =, ,$(s)));/') \
	    $(if $(filter no,$(LIVE)),-e '/^liveness/$(comma)$$d') $(MODEL) > $(BUILD)/$@.m
	@for s in $(SET); do grep -q "^  $${s%%=*} *: $${s#*=};" $(BUILD)/$@.m \
	    || { echo "$@: constant $${s%%=*} not found"; exit 1; }; done
	@$(RUMUR) --quiet --deadlock-detection stuck --pack-state off --threads $(THREADS) \
	    --output $(BUILD)/$@.c $(BUILD)/$@.m
	@$(CC) $(CFLAGS) -o $(BUILD)/$@ $(BUILD)/$@.c -lpthread
	@start=$$(date +%s); \
	timeout $(LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1; code=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $(BUILD)/$@.log | tail -1); \
	error=$$(sed -n '/error trace for the error/{n;n;p;q}' $(BUILD)/$@.log \
	    | sed -e 's/^[[:space:]]*//' -e 's/^Assertion failed: [^ ]*: //'); \
	if [ $$code -eq 124 ]; then verdict="FAIL time-out"; \
	elif [ -z "$(EXPECT)" ] && [ $$code -eq 0 ] && grep -q 'No error found' $(BUILD)/$@.log; then verdict=pass; \
	elif [ -n "$(EXPECT)" ] && [ $$code -ne 0 ] && echo "$$error" | grep -Eq "$(EXPECT)"; then verdict="fails as expected: $$error"; \
	else verdict="FAIL $${error:-exit code $$code}"; fi; \
	printf '%-28s %10s %8s  %s\n' $@ "$${states:--}" $$seconds "$$verdict" | tee $(BUILD)/$@.result; \
	case "$$verdict" in FAIL*) exit 1;; esac

comma := ,
