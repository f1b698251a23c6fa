# ============================================================================
# Makefile : Rumur runs of the link protocol models
# ============================================================================

RUMUR    ?= rumur
CC       ?= cc
CFLAGS   ?= -O2 -mcx16
THREADS  ?= 4
TIME_CAP ?= 300
OUT      ?= $(abspath $(CURDIR)/../build/model)

PROTOCOL := $(CURDIR)/tne_link_protocol.m
PIPELINE := $(CURDIR)/tne_link_pipeline.m

# ---------------------------------------------------------------- sizes
# Each run is one of the two models with some constants changed. The model
# files hold the sizes of the first run of each.
ONE_VC   := s/VCS        : 2;/VCS        : 1;/;
TWO_LONG := s/MAX_LEN    : 1;/MAX_LEN    : 2;/;

protocol_vcs_SOURCE     := $(PROTOCOL)
protocol_vcs_EDIT       :=
protocol_reset_SOURCE   := $(PROTOCOL)
protocol_reset_EDIT     := $(ONE_VC) $(TWO_LONG) s/RESETS     : 0;/RESETS     : 2;/;
protocol_wire_SOURCE    := $(PROTOCOL)
protocol_wire_EDIT      := $(ONE_VC) $(TWO_LONG) s/CHAN_DEPTH : 1;/CHAN_DEPTH : 2;/; s/RESETS     : 0;/RESETS     : 1;/;
protocol_twoway_SOURCE  := $(PROTOCOL)
protocol_twoway_EDIT    := $(ONE_VC) s/REVERSE    : false;/REVERSE    : true; /; s/SLOTS      : 2;/SLOTS      : 1;/; s/SEQ_MOD    : 5;/SEQ_MOD    : 3;/; s/DUP_RANGE  : 2;/DUP_RANGE  : 1;/;
pipeline_SOURCE         := $(PIPELINE)
pipeline_EDIT           :=

RUNS := protocol_vcs protocol_reset protocol_wire protocol_twoway pipeline

# ---------------------------------------------------------------- counterexamples
# Each rule of the specification that the models decided, turned off again.
# These runs must end in the error named.
cex_ack_next_SOURCE    := $(PROTOCOL)
cex_ack_next_EDIT      := $(protocol_reset_EDIT) s/ACK_MOVES_NEXT : true;/ACK_MOVES_NEXT : false;/;
cex_ack_next_ERROR     := frame sent from outside the window
cex_down_lcf_SOURCE    := $(PROTOCOL)
cex_down_lcf_EDIT      := $(protocol_reset_EDIT) s/DOWN_SENDS_LCF : false;/DOWN_SENDS_LCF : true; /;
cex_down_lcf_ERROR     := permission count exceeds the credits posted
cex_guard_SOURCE       := $(PROTOCOL)
cex_guard_EDIT         := $(protocol_reset_EDIT) s/INIT_GUARD     : true;/INIT_GUARD     : false;/;
cex_guard_ERROR        := both ends up agree
cex_order_SOURCE       := $(PIPELINE)
cex_order_EDIT         := s/REPORT_IN_ORDER  : true;/REPORT_IN_ORDER  : false;/;
cex_order_ERROR        := applied after its INIT
cex_flush_p_SOURCE     := $(PIPELINE)
cex_flush_p_EDIT       := s/P_AT_FLUSH_DONE  : true;/P_AT_FLUSH_DONE  : false;/;
cex_flush_p_ERROR      := datagram delivered without a credit
cex_same_cycle_SOURCE  := $(PIPELINE)
cex_same_cycle_EDIT    := s/ACK_MOVES_NEXT   : true;/ACK_MOVES_NEXT   : false;/;
cex_same_cycle_ERROR   := frame started outside the window
cex_flush_wins_SOURCE  := $(PIPELINE)
cex_flush_wins_EDIT    := s/FLUSH_WINS       : true;/FLUSH_WINS       : false;/;
cex_flush_wins_ERROR   := permission within the credits

COUNTEREXAMPLES := cex_ack_next cex_down_lcf cex_guard cex_order cex_flush_p cex_same_cycle cex_flush_wins

# ---------------------------------------------------------------- targets
.PHONY: all counterexamples clean

all: $(RUNS:%=$(OUT)/%.pass)

counterexamples: $(COUNTEREXAMPLES:%=$(OUT)/%.pass)

clean:
	rm -rf $(OUT)

$(OUT):
	mkdir -p $@

# Build one verifier: model with its edits, C from Rumur, binary.
define VERIFIER
$(OUT)/$(1).m: $$($(1)_SOURCE) Makefile | $(OUT)
	sed '$$($(1)_EDIT)' $$< > $$@

$(OUT)/$(1).c: $(OUT)/$(1).m
	$(RUMUR) --threads $(THREADS) --pack-state off --deadlock-detection stuck $$< --output $$@

$(OUT)/$(1): $(OUT)/$(1).c
	$(CC) $(CFLAGS) -o $$@ $$< -lpthread
endef

$(foreach run,$(RUNS) $(COUNTEREXAMPLES),$(eval $(call VERIFIER,$(run))))

# A run passes only when the verifier ends within the time cap and reports
# no error. A time-out, a crash or a missing summary is a failure.
$(RUNS:%=$(OUT)/%.pass): $(OUT)/%.pass: $(OUT)/%
	rm -f $@
	timeout $(TIME_CAP) $< > $<.log 2>&1; \
	status=$$?; \
	grep -h -A6 '^Status:' $<.log | grep -v '^$$'; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $<.log; then \
	  echo "FAIL $* (exit $$status, log $<.log)"; exit 1; \
	fi
	echo "PASS $*" > $@
	cat $@

# A counterexample run passes only when the verifier finds the error named.
$(COUNTEREXAMPLES:%=$(OUT)/%.pass): $(OUT)/%.pass: $(OUT)/%
	rm -f $@
	timeout $(TIME_CAP) $< > $<.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 124 ] || ! grep -q '$($*_ERROR)' $<.log; then \
	  echo "FAIL $*: expected \"$($*_ERROR)\" (exit $$status, log $<.log)"; exit 1; \
	fi
	echo "PASS $*: $($*_ERROR)" > $@
	cat $@
