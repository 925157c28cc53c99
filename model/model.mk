MODEL_DIR := model
MODEL_RUN := MODEL_BUILD=build/model MODEL_THREADS=4 MODEL_TIME_LIMIT=300 sh $(MODEL_DIR)/run.sh

# One thread, so that each counterexample is the same on every run
MODEL_REJECT := MODEL_BUILD=build/model MODEL_THREADS=1 MODEL_TIME_LIMIT=300 sh $(MODEL_DIR)/run.sh

MODEL_MESSAGES := $(MODEL_DIR)/arq_messages.m
MODEL_PIPELINE := $(MODEL_DIR)/arq_pipeline.m

MODEL_NO_RESTART := 's/^  RESTARTS : 1; /  RESTARTS : 0; /' \
                    '/^cover "\(walk\|restart\)/,/;$$/d'

# Smallest size at which the u bound matters
MODEL_WIDE := 's/^  SLOTS : 4; /  SLOTS : 5; /' $(MODEL_NO_RESTART) '/^liveness/,/;$$/d'

model_fault = 's/^  FAULT : FAULT_NONE;/  FAULT : FAULT_$(1);/'

.PHONY: model model-messages model-pipeline model-faults

model: model-messages model-pipeline model-faults

model-messages:
	$(MODEL_RUN) $(MODEL_MESSAGES) messages pass

model-pipeline:
	$(MODEL_RUN) $(MODEL_PIPELINE) pipeline pass
	$(MODEL_RUN) $(MODEL_PIPELINE) pipeline_wide pass $(MODEL_WIDE)

# SEEDED FAULTS
model-faults:
	$(MODEL_REJECT) $(MODEL_MESSAGES) messages_torn_entry reject $(call model_fault,TORN_ENTRY)
	$(MODEL_REJECT) $(MODEL_MESSAGES) messages_no_unread_bound reject $(call model_fault,NO_UNREAD_BOUND)
	$(MODEL_REJECT) $(MODEL_MESSAGES) messages_long_lifetime reject $(call model_fault,LONG_LIFETIME)
	$(MODEL_REJECT) $(MODEL_MESSAGES) messages_stale_ack reject $(call model_fault,STALE_ACK)
	$(MODEL_REJECT) $(MODEL_PIPELINE) pipeline_no_reserve reject $(MODEL_NO_RESTART) $(call model_fault,NO_RESERVE)
	$(MODEL_REJECT) $(MODEL_PIPELINE) pipeline_no_hold reject $(call model_fault,NO_HOLD)
	$(MODEL_REJECT) $(MODEL_PIPELINE) pipeline_no_unread_bound reject $(MODEL_WIDE) $(call model_fault,NO_UNREAD_BOUND)
	$(MODEL_REJECT) $(MODEL_PIPELINE) pipeline_walk_no_wait reject $(call model_fault,WALK_NO_WAIT)
	$(MODEL_REJECT) $(MODEL_PIPELINE) pipeline_restart_keeps_lpdu reject $(call model_fault,RESTART_KEEPS_LPDU)
	$(MODEL_REJECT) $(MODEL_PIPELINE) pipeline_walk_skips_released reject $(call model_fault,WALK_SKIPS_RELEASED)
