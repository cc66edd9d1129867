# Murphi models of the list protocol

MODEL_BUILD ?= build/murphi
MODEL_CHECK = MODEL_BUILD=$(MODEL_BUILD) sh murphi/check.sh
TABLE_WALKS = WITH_RELINK=false WITH_RETX=false WBUF_DEPTH=1
TABLE_MERGE = WITH_FREE=false ENTRIES=4 PSN_MOD=12 PSN_HALF=6

.PHONY: model model-proofs model-counterexamples

model: model-proofs model-counterexamples

model-proofs:
	mkdir -p $(MODEL_BUILD)
	rm -f $(MODEL_BUILD)/summary.txt
	@$(MODEL_CHECK) lists murphi/lists.m pass
	@MODEL_LIMIT=900 $(MODEL_CHECK) table_walks murphi/table.m pass $(TABLE_WALKS)
	@$(MODEL_CHECK) table_merge murphi/table.m pass $(TABLE_MERGE)

# Each of these drops one rule of the contract and must give a counterexample
model-counterexamples:
	mkdir -p $(MODEL_BUILD)
	@$(MODEL_CHECK) lists_no_read_guard murphi/lists.m "stale descriptor read" \
	  ENQ_READ_GUARD=false
	@$(MODEL_CHECK) lists_early_probe murphi/lists.m "the down plane stays empty" \
	  RELINK_AFTER_REMAP=false
	@$(MODEL_CHECK) lists_walk_while_merge_waits murphi/lists.m "walk started after a merge" \
	  MERGE_WAIT_BLOCKS=false
	@$(MODEL_CHECK) lists_busy_to_last_read murphi/lists.m "a waiting beat carries" \
	  RETX_BUSY_TO_PORT=false
	@$(MODEL_CHECK) table_no_read_cycle_forward murphi/table.m "read of undefined value" \
	  $(TABLE_WALKS) FORWARD_READ_CYCLE=false
	@$(MODEL_CHECK) table_notes_after_answer murphi/table.m "replay ran past the list" \
	  $(TABLE_MERGE) NOTES_IN_ANSWER_CYCLE=false
	@$(MODEL_CHECK) table_end_without_pipeline murphi/table.m "memory lists match" \
	  $(TABLE_WALKS) END_ADDS_PIPELINE=false
	@$(MODEL_CHECK) table_no_link_clear murphi/table.m "memory lists match" \
	  $(TABLE_WALKS) FREE_CLEARS_LINK=false
	@$(MODEL_CHECK) table_clear_before_fix_read murphi/table.m "moved stop entry found no successor" \
	  $(TABLE_WALKS) CLEAR_AFTER_FIX_READ=false
	@$(MODEL_CHECK) table_enqueue_before_walk murphi/table.m "memory lists match" \
	  $(TABLE_WALKS) WALK_BEFORE_ENQ=false
	@$(MODEL_CHECK) table_start_beside_enq murphi/table.m "covered entry left listed" \
	  $(TABLE_WALKS) START_APART_FROM_ENQ=false
