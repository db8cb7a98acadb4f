# ---------------------------------------------------------------------------
# formal.mk : timeline models, checked by make model
# ---------------------------------------------------------------------------

FORMAL_GOAL    := $(.DEFAULT_GOAL)
FORMAL_DIR     := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
FORMAL_BUILD   ?= build/formal
FORMAL_MODELS  := timeline_messages timeline_pipeline replay_banks
FORMAL_THREADS ?= 4
FORMAL_TIMEOUT ?= 300

# A nonzero variant puts back a rule as first planned, or a deliberate fault,
# and that model must then fail with a counterexample. For example
# make model PIPELINE_VARIANT=3 fails, because the slot is released at the
# reader's first word. REPLAY_VARIANT 3, 4 and 7 are the exceptions: they
# pass, which shows that the rule they change is never needed or has a cycle
# to spare. FORMAL_THREADS=1 gives the shortest trace every time.
MESSAGES_VARIANT ?= 0
PIPELINE_VARIANT ?= 0
REPLAY_VARIANT   ?= 0

model-timeline_messages: FORMAL_VARIANT = $(MESSAGES_VARIANT)
model-timeline_pipeline: FORMAL_VARIANT = $(PIPELINE_VARIANT)
model-replay_banks:      FORMAL_VARIANT = $(REPLAY_VARIANT)

.PHONY: model model-checker $(addprefix model-,$(FORMAL_MODELS))

model: $(addprefix model-,$(FORMAL_MODELS))

# ---------------------------------------------------------------------------
# Model checker
# ---------------------------------------------------------------------------

model-checker:
	command -v rumur > /dev/null || (apt-get update && apt-get install -y rumur)
	command -v rumur > /dev/null

# ---------------------------------------------------------------------------
# One model
# ---------------------------------------------------------------------------

# The verifier exits nonzero on an invariant, assertion, error rule, cover,
# liveness or deadlock failure, and a run past the time limit fails as well.
$(addprefix model-,$(FORMAL_MODELS)): model-%: model-checker
	mkdir -p $(FORMAL_BUILD)
	sed 's/^\(  VARIANT *:\) 0;/\1 $(FORMAL_VARIANT);/' $(FORMAL_DIR)/$*.m > $(FORMAL_BUILD)/$*.m
	grep -q '^  VARIANT *: $(FORMAL_VARIANT);' $(FORMAL_BUILD)/$*.m
	rumur --threads $(FORMAL_THREADS) --colour off --deadlock-detection stuttering \
	      --output $(FORMAL_BUILD)/$*.c $(FORMAL_BUILD)/$*.m
	$(CC) -O2 -mcx16 -o $(FORMAL_BUILD)/$* $(FORMAL_BUILD)/$*.c -lpthread
	timeout $(FORMAL_TIMEOUT) $(FORMAL_BUILD)/$* > $(FORMAL_BUILD)/$*.log 2>&1 \
	  || (grep -A 2 'trace for the error' $(FORMAL_BUILD)/$*.log; \
	      grep -E '^(Startstate|Rule) ' $(FORMAL_BUILD)/$*.log; \
	      tail -n 3 $(FORMAL_BUILD)/$*.log; false)
	grep -q 'No error found' $(FORMAL_BUILD)/$*.log
	grep -E 'hit [0-9]+ times|states, [0-9]+ rules fired' $(FORMAL_BUILD)/$*.log

# ---------------------------------------------------------------------------
# Default goal of the including Makefile
# ---------------------------------------------------------------------------

.DEFAULT_GOAL := $(FORMAL_GOAL)
