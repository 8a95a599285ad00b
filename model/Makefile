# Protocol model runs
#
# Each run sets some constants of a model, generates its verifier with
# rumur, compiles it and checks it within MODEL_LIMIT seconds. The runs
# named no_* break one design rule each and must report the listed error.

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 2
MODEL_LIMIT ?= 300
export MODEL_BUILD MODEL_THREADS MODEL_LIMIT

CHECK := $(MODEL_DIR)/check.sh
TX := $(MODEL_DIR)/transactions.m
PL := $(MODEL_DIR)/pipeline.m

WRITES_ONLY := READS_EACH=0
NO_FAULTS := STALLS=false HANGS=false LATE_ACCEPTS=false

MODEL_RUNS := \
  tx_write_stall tx_write_hang tx_write_late tx_isolate_late tx_read tx_mixed \
  pl_write pl_read \
  no_bresp_buffer no_w_owed_after_aw no_w_timer_idle_port no_replay_drain_first \
  no_isolation_drop no_credit_return no_grant_credit

.PHONY: model $(MODEL_RUNS:%=model-%)

model: $(MODEL_RUNS:%=model-%)
	@echo "model: all $(words $(MODEL_RUNS)) runs passed"

# transaction model
model-tx_write_stall:
	$(CHECK) $(TX) tx_write_stall pass $(WRITES_ONLY) HANGS=false LATE_ACCEPTS=false
model-tx_write_hang:
	$(CHECK) $(TX) tx_write_hang pass $(WRITES_ONLY) STALLS=false LATE_ACCEPTS=false
model-tx_write_late:
	$(CHECK) $(TX) tx_write_late pass $(WRITES_ONLY) STALLS=false HANGS=false
model-tx_isolate_late:
	$(CHECK) $(TX) tx_isolate_late pass $(WRITES_ONLY) WRITES_EACH=1 STALLS=false FAULTS=2
model-tx_read:
	$(CHECK) $(TX) tx_read pass WRITES_EACH=0 STALLS=false
model-tx_mixed:
	$(CHECK) $(TX) tx_mixed pass WRITES_EACH=1 READS_EACH=1 LATE_ACCEPTS=false

# pipeline model, whose idle cycles repeat states
model-pl_write model-pl_read model-no_credit_return model-no_grant_credit: export MODEL_DEADLOCK := stuttering
model-pl_write:
	$(CHECK) $(PL) pl_write pass WRITES=true
model-pl_read:
	$(CHECK) $(PL) pl_read pass WRITES=false ENTRIES=2

# negative runs
model-no_bresp_buffer:
	$(CHECK) $(TX) no_bresp_buffer 'response timer runs only against a target that can answer' \
	  $(WRITES_ONLY) $(NO_FAULTS) BRESP_BUFFERED=false
model-no_w_owed_after_aw:
	$(CHECK) $(TX) no_w_owed_after_aw 'response timer runs only against a target that can answer' \
	  $(WRITES_ONLY) $(NO_FAULTS) W_OWED_AFTER_AW=false
model-no_w_timer_idle_port:
	$(CHECK) $(TX) no_w_timer_idle_port 'W timer runs only against an initiator that withholds its beats' \
	  $(WRITES_ONLY) $(NO_FAULTS) W_TIMER_NEEDS_IDLE_PORT=false
model-no_replay_drain_first:
	$(CHECK) $(TX) no_replay_drain_first 'target got a W beat of another burst, out of order or twice' \
	  $(WRITES_ONLY) $(NO_FAULTS) REPLAY_DRAIN_FIRST=false
model-no_isolation_drop:
	$(CHECK) $(TX) no_isolation_drop 'deadlock' \
	  $(WRITES_ONLY) WRITES_EACH=1 STALLS=false FAULTS=2 ISOLATION_DROPS_ALL=false
model-no_credit_return:
	$(CHECK) $(PL) no_credit_return 'credits and bursts in flight add up' CREDIT_RETURN_COUNTED=false
model-no_grant_credit:
	$(CHECK) $(PL) no_grant_credit 'grant with no credit left' GRANT_CHECKS_CREDIT=false
