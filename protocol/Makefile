# ============================================================================
# Makefile : model checking of the bridge and register protocols
# ============================================================================
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

OUT   ?= ../build/bridge/protocol
CHECK := ./check.sh bridge_ownership.m $(OUT)

# design rules that the model must need: turning one off must give an error
RULES := HOLD_RESET_ONE DWELL ONE_OFFERED CLOSE_ORDER SEAL_REST CORE_SETTLE \
         CORE_DISCARD OK_AFTER_DROP DROP_IN_SYS_LOSS MASK_WAIT ACK_REST

.PHONY: all safety liveness mutants $(RULES:%=mutant-%)

all: safety liveness queues

# ============================================================================
# design
# ============================================================================
safety:
	CHECK_THREADS=8 $(CHECK) safety pass

liveness:
	$(CHECK) liveness-1 pass BUDGET=1 LIVE=true
	$(CHECK) liveness-2 pass BUDGET=2 LIVE=true

# ============================================================================
# mutants, each with one design rule off
# ============================================================================
mutants: $(RULES:%=mutant-%)

$(RULES:%=mutant-%): mutant-%:
	CHECK_THREADS=2 $(CHECK) mutant-$* fail $*=false

# ============================================================================
# queued register crossing
# ============================================================================
QOUT   ?= ../build/queues/protocol
QCHECK := ./check.sh register_queues.m $(QOUT)

# design rules of the queues; turning one off must give an error
QRULES := TAG_DROP RESET_STAGE ANSWER_KEEP PUSH_STOP EPOCH_COMPARE \
          ANSWER_DROP ID_KEEP FLUSH_CLEAR READY_WAIT READY_SETTLE

# the full space does not finish in 300 s, so each run bounds the resets
# and the words per command
QSMALL := WRITES=false MAX_WORDS=2 HOST_RESETS=2 CORE_RESETS=0

.PHONY: queues queues-mutants $(QRULES:%=queues-mutant-%)

queues:
	CHECK_THREADS=4 $(QCHECK) queues-host2 pass $(QSMALL)
	CHECK_THREADS=4 $(QCHECK) queues-core1 pass WRITES=true MAX_WORDS=3 HOST_RESETS=0 CORE_RESETS=1
	CHECK_THREADS=4 $(QCHECK) queues-both pass WRITES=false MAX_WORDS=1 HOST_RESETS=1 CORE_RESETS=1
	CHECK_THREADS=4 $(QCHECK) queues-host2-core1 pass WRITES=false MAX_WORDS=1 HOST_RESETS=2 CORE_RESETS=1

queues-mutants: $(QRULES:%=queues-mutant-%)

QMUTANT_TAG_DROP      := WRITES=false MAX_WORDS=2 HOST_RESETS=0 CORE_RESETS=0
QMUTANT_RESET_STAGE   := WRITES=false MAX_WORDS=1 HOST_RESETS=0 CORE_RESETS=1
QMUTANT_ANSWER_KEEP   := WRITES=false MAX_WORDS=1 HOST_RESETS=0 CORE_RESETS=1
QMUTANT_PUSH_STOP     := WRITES=false MAX_WORDS=2 HOST_RESETS=0 CORE_RESETS=1
QMUTANT_EPOCH_COMPARE := WRITES=false MAX_WORDS=2 HOST_RESETS=2 CORE_RESETS=0
QMUTANT_ANSWER_DROP   := WRITES=false MAX_WORDS=1 HOST_RESETS=2 CORE_RESETS=0
QMUTANT_ID_KEEP       := WRITES=false MAX_WORDS=2 HOST_RESETS=2 CORE_RESETS=0
QMUTANT_FLUSH_CLEAR   := WRITES=false MAX_WORDS=2 HOST_RESETS=2 CORE_RESETS=0
QMUTANT_READY_WAIT    := WRITES=false MAX_WORDS=1 HOST_RESETS=1 CORE_RESETS=1
QMUTANT_READY_SETTLE  := WRITES=false MAX_WORDS=1 HOST_RESETS=2 CORE_RESETS=1

$(QRULES:%=queues-mutant-%): queues-mutant-%:
	CHECK_THREADS=1 $(QCHECK) mutant-$* fail $(QMUTANT_$*) $*=false
