# ============================================================================
# model.mk : Murphi protocol models and the allocator cycle model
# ============================================================================

MODEL_BUILD  := build/model
MURPHI       := model/murphi
MURPHI_RUN   := $(MURPHI)/run_model.sh $(MODEL_BUILD)

.PHONY: model cycle-model

# ----------------------------------------------------------------------------
# Murphi models (rumur, verifier C at -O2 -mcx16, four threads)
# ----------------------------------------------------------------------------

# Every run must end as listed: "pass", or a counterexample on the named
# property. A variant that stops failing is an error too.
model:
	@mkdir -p $(MODEL_BUILD)
	@fail=0; \
	run() { $(MURPHI_RUN) "$$@" || fail=1; }; \
	L=$(MURPHI)/link_credit.m; \
	run link_credit                      $$L pass; \
	run link_credit_depth3               $$L pass DEPTH=3 WIRE_SLOTS=6; \
	run link_credit_receiver_alone       $$L "credit conservation" RESET_SCOPE=1; \
	run link_credit_receiver_alone_leak  $$L "link drains" RESET_SCOPE=1 CHECK_CREDITS=false MAX_FLITS=1; \
	run link_credit_receiver_alone_cut   $$L "data flit taken as a head" RESET_SCOPE=1 CHECK_CREDITS=false; \
	run link_credit_sender_alone         $$L "credit conservation" RESET_SCOPE=2; \
	run link_credit_sender_alone_overrun $$L "queue overrun" RESET_SCOPE=2 CHECK_CREDITS=false MAX_FLITS=1; \
	run link_credit_sender_alone_cut     $$L "head flit inside a packet" RESET_SCOPE=2 CHECK_CREDITS=false; \
	run link_credit_early_send           $$L "credit conservation" SEND_IN_RESET=true; \
	run link_credit_early_send_loss      $$L "flit lost" SEND_IN_RESET=true CHECK_CREDITS=false MAX_FLITS=1; \
	P=$(MURPHI)/credit_pipeline.m; \
	run credit_pipeline_depth1           $$P pass OB_DEPTH=1; \
	run credit_pipeline_depth2           $$P pass OB_DEPTH=2; \
	run credit_pipeline_depth3           $$P pass OB_DEPTH=3; \
	run credit_pipeline_no_requalify     $$P "grant for a flit that is not queued" REQUALIFY=false; \
	run credit_pipeline_buffered_room    $$P "output buffer overflow" OB_DEPTH=2 ROOM_RULE=1; \
	run credit_pipeline_flat_drain_room  $$P "output buffer overflow" OB_DEPTH=2 ROOM_RULE=2; \
	run credit_pipeline_stale_count      $$P "grant without credit" STALE_COUNT=true; \
	R=$(MURPHI)/ring_deadlock.m; \
	run ring_deadlock                    $$R pass; \
	run ring_deadlock_no_escalation      $$R "network drains" ESCALATE=false; \
	run ring_deadlock_second_gateway     $$R "network drains" SAME_GATEWAY=false; \
	run ring_deadlock_three_hops         $$R "network drains" MAX_HOPS=3; \
	exit $$fail

# ----------------------------------------------------------------------------
# cycle model (Python standard library, four worker processes)
# ----------------------------------------------------------------------------

cycle-model:
	@mkdir -p $(MODEL_BUILD)
	python3 model/cycle/allocator_model.py --jobs 4 | tee $(MODEL_BUILD)/cycle_model.txt
