MODEL_DIR := model/protocol
MODEL_RUN := sh $(MODEL_DIR)/run_model.sh
MODEL_MESSAGES := $(MODEL_DIR)/las_messages.m
MODEL_STAGING := $(MODEL_DIR)/las_staging.m
MODEL_BOUND := 'invariant "the oldest staged entry reaches its banks within the bound" failed'

export MODEL_BUILD ?= build/model
export MODEL_THREADS ?= 8

.PHONY: model model-faults

model:
	$(MODEL_RUN) messages $(MODEL_MESSAGES) pass
	$(MODEL_RUN) messages_two_handles $(MODEL_MESSAGES) pass HANDLES=2 CHECK_PROGRESS=false
	$(MODEL_RUN) staging $(MODEL_STAGING) pass
	$(MODEL_RUN) staging_starvation $(MODEL_STAGING) pass STARVATION_RUN=true

# each switch breaks one rule, and the checker must report the matching error
model-faults:
	$(MODEL_RUN) fault_keep_complete $(MODEL_MESSAGES) \
	  'consumer launched before its producer wave completed' \
	  FAULT_KEEP_COMPLETE_ON_RETIRE=true
	$(MODEL_RUN) fault_retire_without_drain $(MODEL_MESSAGES) \
	  'beat of a retired wave written into a reopened page' \
	  FAULT_RETIRE_WITHOUT_DRAIN=true
	$(MODEL_RUN) fault_retire_ignores_reads $(MODEL_MESSAGES) \
	  "read returned other data than the wave's youngest write" \
	  FAULT_RETIRE_IGNORES_READS=true
	$(MODEL_RUN) fault_retire_ignores_reports $(MODEL_MESSAGES) \
	  'completion report for a free page' \
	  FAULT_RETIRE_IGNORES_REPORTS=true
	$(MODEL_RUN) fault_open_keeps_reports $(MODEL_MESSAGES) \
	  "completion bit set before the wave's data landed" \
	  FAULT_OPEN_KEEPS_REPORTS=true
	$(MODEL_RUN) fault_retire_with_pending_consumer $(MODEL_MESSAGES) \
	  'consumer launched before its producer wave completed' \
	  FAULT_RETIRE_WITH_PENDING_CONSUMER=true
	$(MODEL_RUN) fault_no_page_reserve $(MODEL_MESSAGES) \
	  'deadlock' \
	  FAULT_NO_PAGE_RESERVE=true HANDLES=2 CHECK_PROGRESS=false
	$(MODEL_RUN) fault_last_freed_early $(MODEL_STAGING) \
	  "completion set before the wave's data landed" \
	  FAULT_LAST_FREED_EARLY=true
	$(MODEL_RUN) fault_youngest_first $(MODEL_STAGING) \
	  'older write landed after a younger write of the same word' \
	  FAULT_YOUNGEST_FIRST=true
	$(MODEL_RUN) fault_short_retire_wait $(MODEL_STAGING) \
	  'page freed before a read accepted ahead of its retire reached the banks' \
	  FAULT_SHORT_RETIRE_WAIT=true
	$(MODEL_RUN) fault_no_read_bubble $(MODEL_STAGING) $(MODEL_BOUND) \
	  STARVATION_RUN=true FAULT_NO_READ_BUBBLE=true
	$(MODEL_RUN) fault_bubble_on_credits_only $(MODEL_STAGING) $(MODEL_BOUND) \
	  STARVATION_RUN=true FAULT_BUBBLE_ON_CREDITS_ONLY=true
	$(MODEL_RUN) fault_bubble_merges_with_conflict $(MODEL_STAGING) $(MODEL_BOUND) \
	  STARVATION_RUN=true FAULT_BUBBLE_MERGES_WITH_CONFLICT=true
