# Murphi models of the ordering rules

BUILD ?= ../build/models
CHECK = ./check.sh $(BUILD)

# Every run keeps its states unpacked and starts with a 256 MB state set, which trades memory
# (up to about 3 GB, in messages-two-sets) for time and leaves the search unchanged
export RUMUR_OPTIONS = --pack-state off --set-capacity 268435456

MESSAGES = messages.m
PIPELINE = pipeline.m

.PHONY: all messages messages-two-sets messages-three-slots messages-three-lines pipeline pipeline-held-entry pipeline-three-entries counterexamples clean

all: messages messages-two-sets messages-three-slots messages-three-lines pipeline pipeline-held-entry

messages:
	$(CHECK) $(MESSAGES) messages stuck pass

messages-two-sets:
	$(CHECK) $(MESSAGES) messages_two_sets stuck pass ONE_SET=false

# A third hold slot lets two aliases stand in the lookup pipeline together
messages-three-slots:
	$(CHECK) $(MESSAGES) messages_three_slots stuck pass PRIMITIVES=3 HOLD_SLOTS=3

# Lines 0 and 1 share set 0 and line 2 has set 1, so a token waiting for set 0 can be passed by
# a younger token of set 1. Sequence numbers do not alias, which keeps the run within its limit.
messages-three-lines:
	$(CHECK) $(MESSAGES) messages_three_lines stuck pass PRIMITIVES=3 LINES=3 ONE_SET=false SEQUENCE_MODULUS=4


pipeline:
	$(CHECK) $(PIPELINE) pipeline stuttering pass

# A token held before table entry stands in for a token held by its sequence alias
pipeline-held-entry:
	$(CHECK) $(PIPELINE) pipeline_held_entry stuttering pass PINNED_SET_TOKEN_ENTERS=false

# A third table entry gives a parked quad two older blockers, and a wait on the lowest entry in
# place of the nearest must stop on its error. Both runs are kept out of all, since the first
# takes about 14 minutes, and pack their states to stay within a 6 GB address space.
pipeline-three-entries: export RUMUR_OPTIONS = --pack-state on --set-capacity 1073741824
pipeline-three-entries: export TIME_LIMIT = 3600
pipeline-three-entries: export MEMORY_LIMIT = 6291456
pipeline-three-entries:
	$(CHECK) $(PIPELINE) pipeline_three_entries stuttering pass TABLE_ENTRIES=3
	$(CHECK) $(PIPELINE) pipeline_three_entries_lowest_wait stuttering "a parked quad is woken while a nearer blocker holds it" TABLE_ENTRIES=3 WAIT_ON_NEAREST=false

# Each rule switched off must give its counterexample, searched on one thread so that the trace
# repeats; three of them take more than 300 s on one thread and run on three
counterexamples: export THREADS = 1
counterexamples:
	$(CHECK) $(MESSAGES) messages_no_alias_wait stuck "quad matches two live tokens" ALIAS_WAITS=false
	$(CHECK) $(MESSAGES) messages_alias_waits_only stuck "quad matched to another primitive's token" PIPELINE_QUAD_PARKS=false
	$(CHECK) $(MESSAGES) messages_pinned_set_waits stuck "deadlock" SEQUENCE_MODULUS=8 PIPELINE_QUAD_PARKS=false PINNED_SET_TOKEN_ENTERS=false
	$(CHECK) $(MESSAGES) messages_killed_quad_stays stuck "deadlock" RETIRE_KILLED_QUAD=false
	$(CHECK) $(MESSAGES) messages_credit_ignores_pipeline stuck "no free hold slot to reserve" CREDIT_COUNTS_PIPELINE=false
	$(CHECK) $(MESSAGES) messages_clear_port_open stuck "victim read before its line was filled" CLEAR_CLOSES_ORDER_PORT=false
	$(CHECK) $(MESSAGES) messages_command_port_open stuck "fill beat for a set that holds another line" COMMAND_CLOSES_PORT_FIRST=false
	$(CHECK) $(MESSAGES) messages_fill_does_not_pin stuck "victim read before its line was filled" FILL_PINS_SET=false
	$(CHECK) $(MESSAGES) messages_miss_without_slot stuck "parked quad has no reserved hold slot" MISS_RESERVES_SLOT=false
	$(CHECK) $(MESSAGES) messages_pending_fill_hits stuck "released quad's line is not resident" PENDING_FILL_IS_MISS=false
	$(CHECK) $(MESSAGES) messages_bist_on_dirty_cache stuck "fill of a line the slice still owns" BIST_REQUIRES_CLEAN=false
	$(CHECK) $(PIPELINE) pipeline_credit_ignores_pipeline stuttering "token table overflow" CREDIT_COUNTS_PIPELINE=false
	$(CHECK) $(PIPELINE) pipeline_credit_counts_live stuttering "token table overflow" CREDIT_COUNTS_SPAN=false
	$(CHECK) $(PIPELINE) pipeline_pinned_set_waits stuttering "deadlock" PIPELINE_QUAD_PARKS=false PINNED_SET_TOKEN_ENTERS=false
	$(CHECK) $(PIPELINE) pipeline_command_port_open stuttering "victim read before its line was filled" COMMAND_CLOSES_PORT_FIRST=false
	$(CHECK) $(PIPELINE) pipeline_fill_does_not_pin stuttering "victim read before its line was filled" FILL_PINS_SET=false
	$(CHECK) $(PIPELINE) pipeline_miss_without_slot stuttering "parked quad has no reserved hold slot" MISS_RESERVES_SLOT=false
	$(CHECK) $(PIPELINE) pipeline_pending_fill_hits stuttering "released quad's line is not resident" PENDING_FILL_IS_MISS=false
	$(CHECK) $(PIPELINE) pipeline_killed_quad_stays stuttering "deadlock" RETIRE_KILLED_QUAD=false
	THREADS=3 $(CHECK) $(PIPELINE) pipeline_no_same_word_hold stuttering "a slot read meets a slot write of the same bank word" SAME_WORD_HOLD=false
	$(CHECK) $(PIPELINE) pipeline_wake_misses_decision stuttering "deadlock" WAKE_COVERS_DECISION=false
	THREADS=3 $(CHECK) $(PIPELINE) pipeline_gone_blocker_sleeps stuttering "deadlock" WAIT_GONE_WAKES=false
	$(CHECK) $(PIPELINE) pipeline_unwritten_wait_sleeps stuttering "deadlock" ARRIVAL_WAKES_UNWRITTEN_WAIT=false
	$(CHECK) $(PIPELINE) pipeline_kill_wakes_nobody stuttering "deadlock" KILL_WAKES_WAITERS=false
	THREADS=3 $(CHECK) $(PIPELINE) pipeline_fill_takes_write_port stuttering "release-to-write exceeds the 9-cycle schedule" FILL_YIELDS_TO_SLOTS=false
	$(CHECK) $(PIPELINE) pipeline_no_fill_done_bypass stuttering "deadlock" FILL_DONE_BYPASS=false
	$(CHECK) $(PIPELINE) pipeline_bist_on_dirty_cache stuttering "fill of a line the slice still owns" BIST_REQUIRES_CLEAN=false

clean:
	rm -rf $(BUILD)
