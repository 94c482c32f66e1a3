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

# hand-over rules of the sample window, needed and not needed by the model
WRULES    := ENABLE_SETTLE IDLE_ONE_LEVEL ENABLE_REFUSED EMPTY_MASK EMPTY_REPLAYER \
             EMPTY_LEVELS
WUNNEEDED := READY_HOLD EMPTY_DISCARD EMPTY_BUSY MASK_BUSY

# The window runs do not finish in 300 s without a bound.  The second one
# leaves out losses and the seal handshake, which the runs of the bridge
# alone cover.
WINDOW1 := WINDOW=true BUDGET=1
WINDOW2 := WINDOW=true BUDGET=2 LOSSES=false SEAL_HANDSHAKE=false

.PHONY: all models safety window liveness mutants $(RULES:%=mutant-%) \
        $(WRULES:%=mutant-%) $(WUNNEEDED:%=unneeded-%) mutant-BUSY

all: safety window liveness queues fifo

# every run of the three models with its expected verdict, as one step
models:
	./run_models.sh $(abspath ../build/protocol)

# ============================================================================
# design
# ============================================================================
safety:
	CHECK_THREADS=8 $(CHECK) safety pass

window:
	$(CHECK) window-1 pass $(WINDOW1)
	$(CHECK) window-2 pass $(WINDOW2)

liveness:
	$(CHECK) liveness-1 pass BUDGET=1 LIVE=true
	$(CHECK) liveness-2 pass BUDGET=2 LIVE=true
	$(CHECK) window-liveness-1 pass $(WINDOW1) LIVE=true
	$(CHECK) window-liveness-2 pass $(WINDOW2) LIVE=true

# ============================================================================
# mutants, each with one design rule off
# ============================================================================
mutants: $(RULES:%=mutant-%) $(WRULES:%=mutant-%) $(WUNNEEDED:%=unneeded-%) mutant-BUSY

$(RULES:%=mutant-%): mutant-%:
	CHECK_THREADS=2 $(CHECK) mutant-$* fail $*=false

$(WRULES:%=mutant-%): mutant-%:
	CHECK_THREADS=2 $(CHECK) mutant-$* fail $(WINDOW1) $*=false

# Turning one of these off gives no error.  The run fails once the model
# comes to need the rule, so that the specification is revised with it.
$(WUNNEEDED:%=unneeded-%): unneeded-%:
	CHECK_THREADS=2 $(CHECK) unneeded-$* pass $(WINDOW1) $*=false

# either busy rule alone is enough, so they are turned off together
mutant-BUSY:
	CHECK_THREADS=2 $(CHECK) mutant-BUSY fail $(WINDOW1) EMPTY_BUSY=false MASK_BUSY=false

# ============================================================================
# queued register crossing
# ============================================================================
QOUT   ?= ../build/queues/protocol
QCHECK := ./check.sh register_queues.m $(QOUT)

# design rules of the queues; turning one off must give an error
QRULES := TAG_DROP RESET_STAGE ANSWER_KEEP PUSH_STOP ANSWER_DROP FLUSH_CLEAR \
          READY_WAIT READY_SETTLE LONG_CORE_RESET SEEN_AGAIN

# The full space does not finish in 300 s, so each run bounds the resets and
# the words per command.  A run with more resets holds every behavior of one
# with fewer.  EPOCH=true gives the design with the epoch bit.
EPOCH ?= false
QREADS := EPOCH=$(EPOCH) WRITES=false

.PHONY: queues queues-mutants $(QRULES:%=queues-mutant-%)

queues:
	CHECK_THREADS=4 $(QCHECK) queues-host2 pass $(QREADS) MAX_WORDS=2 HOST_RESETS=2 CORE_RESETS=0
	CHECK_THREADS=4 $(QCHECK) queues-core1 pass EPOCH=$(EPOCH) WRITES=true MAX_WORDS=3 HOST_RESETS=0 CORE_RESETS=1
	CHECK_THREADS=4 $(QCHECK) queues-both pass $(QREADS) MAX_WORDS=1 HOST_RESETS=1 CORE_RESETS=1
	CHECK_THREADS=4 $(QCHECK) queues-host2-core1 pass $(QREADS) MAX_WORDS=1 HOST_RESETS=2 CORE_RESETS=1
	CHECK_THREADS=4 $(QCHECK) queues-core2 pass EPOCH=$(EPOCH) WRITES=true MAX_WORDS=3 HOST_RESETS=0 CORE_RESETS=2
	CHECK_THREADS=4 $(QCHECK) queues-host1-core2 pass $(QREADS) MAX_WORDS=1 HOST_RESETS=1 CORE_RESETS=2
	CHECK_THREADS=4 $(QCHECK) queues-host2-core2 pass $(QREADS) MAX_WORDS=1 HOST_RESETS=2 CORE_RESETS=2

queues-mutants: $(QRULES:%=queues-mutant-%)

QMUTANT_TAG_DROP        := MAX_WORDS=2 HOST_RESETS=0 CORE_RESETS=0
QMUTANT_RESET_STAGE     := MAX_WORDS=1 HOST_RESETS=0 CORE_RESETS=1
QMUTANT_ANSWER_KEEP     := MAX_WORDS=1 HOST_RESETS=0 CORE_RESETS=1
QMUTANT_PUSH_STOP       := MAX_WORDS=2 HOST_RESETS=0 CORE_RESETS=1
QMUTANT_ANSWER_DROP     := MAX_WORDS=1 HOST_RESETS=2 CORE_RESETS=0
QMUTANT_FLUSH_CLEAR     := MAX_WORDS=2 HOST_RESETS=2 CORE_RESETS=0
QMUTANT_READY_WAIT      := MAX_WORDS=1 HOST_RESETS=1 CORE_RESETS=1
QMUTANT_READY_SETTLE    := MAX_WORDS=1 HOST_RESETS=2 CORE_RESETS=1
QMUTANT_LONG_CORE_RESET := MAX_WORDS=1 HOST_RESETS=0 CORE_RESETS=2
QMUTANT_SEEN_AGAIN      := MAX_WORDS=1 HOST_RESETS=0 CORE_RESETS=2

$(QRULES:%=queues-mutant-%): queues-mutant-%:
	CHECK_THREADS=1 $(QCHECK) mutant-$* fail $(QREADS) $(QMUTANT_$*) $*=false

# ============================================================================
# gray FIFO cell
# ============================================================================
FOUT   ?= ../build/fifo/protocol
FCHECK := CHECK_RUMUR="--deadlock-detection off" ./check.sh gray_fifo.m $(FOUT)

# request queue, answer queue, link crossing, and any clock ratio up to 3
FREQUEST := W_RESETS=2 R_RESETS=2 S_RESETS=0 BOTH_RESETS=0 W_ASYNC=true R_ASYNC=true DATA_KEPT=true W_RUN=2 R_RUN=1 MIN_RESET=4
FANSWER  := W_RESETS=0 R_RESETS=2 S_RESETS=2 BOTH_RESETS=0 R_ASYNC=true S_ASYNC=true DATA_KEPT=true W_RUN=1 R_RUN=2 MIN_RESET=4
FLINK    := W_RESETS=2 R_RESETS=2 S_RESETS=0 BOTH_RESETS=1 W_ASYNC=false R_ASYNC=false DATA_KEPT=false W_RUN=1 R_RUN=3 MIN_RESET=4
FRATIO   := W_RESETS=2 R_RESETS=2 S_RESETS=0 BOTH_RESETS=0 W_ASYNC=true R_ASYNC=true DATA_KEPT=true W_RUN=3 R_RUN=3 MIN_RESET=4

FRULES := GRAY_ONLY WRITE_ALWAYS SPARE QUALIFIER DATA_KEPT CLEAR_LEAD FLAG_BOUND MIN_RESET

FMUTANT_GRAY_ONLY    := $(FANSWER) GRAY_ONLY=false
FMUTANT_WRITE_ALWAYS := $(FANSWER) WRITE_ALWAYS=false
FMUTANT_SPARE        := $(FANSWER) SPARE=false
FMUTANT_QUALIFIER    := $(FLINK) QUALIFIER=false
FMUTANT_DATA_KEPT    := $(FREQUEST) DATA_KEPT=false
FMUTANT_CLEAR_LEAD   := $(FLINK) CLEAR_LEAD=false
FMUTANT_FLAG_BOUND   := $(FRATIO) FLAG_BOUND=false
FMUTANT_MIN_RESET    := $(FANSWER) MIN_RESET=1

.PHONY: fifo fifo-mutants $(FRULES:%=fifo-mutant-%)

fifo:
	CHECK_THREADS=4 $(FCHECK) fifo-request pass $(FREQUEST) LIVE=true
	CHECK_THREADS=4 $(FCHECK) fifo-answer pass $(FANSWER) LIVE=true
	CHECK_THREADS=4 $(FCHECK) fifo-link pass $(FLINK) LIVE=false
	CHECK_THREADS=4 $(FCHECK) fifo-ratio pass $(FRATIO) LIVE=false
	CHECK_THREADS=1 $(FCHECK) fifo-link-live pass $(FLINK) W_RESETS=1 R_RESETS=1 LIVE=true
	CHECK_THREADS=1 $(FCHECK) fifo-ratio-live pass $(FRATIO) W_RESETS=1 R_RESETS=1 LIVE=true

fifo-mutants: $(FRULES:%=fifo-mutant-%)

$(FRULES:%=fifo-mutant-%): fifo-mutant-%:
	CHECK_THREADS=1 $(FCHECK) mutant-$* fail $(FMUTANT_$*) LIVE=false
