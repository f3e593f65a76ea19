# Murphi models of the counter tree messages and the request pipeline

RUMUR ?= rumur
CC = gcc
CFLAGS ?= -std=c11 -O2 -mcx16
THREADS ?= 4
BUILD ?= $(abspath $(CURDIR)/../../build/murphi)

# Each check is NAME:MODEL:EXPECTED:OVERRIDES. EXPECTED is pass, or the
# message that the broken variant must fail with (spaces as underscores).
# OVERRIDES set constants of the model (NAME=VALUE, joined by +).
CHECKS := \
  tree:tree_messages:pass: \
  tree_reload_after_resume:tree_messages:nonce_reused_at_one_line_under_one_key:VARIANT=1 \
  tree_reload_as_written:tree_messages:nonce_reused_at_one_line_under_one_key:VARIANT=2 \
  tree_discard_keeps_key:tree_messages:nonce_reused_at_one_line_under_one_key:VARIANT=3 \
  tree_release_at_issue:tree_messages:integrity_failure_without_an_attack:VARIANT=4 \
  tree_no_write_wait:tree_messages:read_issued_to_a_line_with_a_write_open:VARIANT=5+BUS_ERRORS=0+WRITE_SLOTS=3 \
  pipe:request_pipe:pass: \
  pipe_queue3:request_pipe:pass:QUEUE=3+MAX_OPEN=7+CHECK_DRAIN=0 \
  pipe_late_lock:request_pipe:lookup_returned_a_value_other_than_the_last_update:VARIANT=1 \
  pipe_ready_as_written:request_pipe:pending_queue_overflow:VARIANT=2 \
  pipe_probe_after_error:request_pipe:error_response_with_an_empty_queue:VARIANT=3 \
  pipe_no_same_id_wait:request_pipe:response_overtakes_an_earlier_request_of_the_same_ID:VARIANT=4+QUEUE=3+MAX_OPEN=7

NAMES := $(foreach c,$(CHECKS),$(word 1,$(subst :, ,$(c))))

.PHONY: model clean $(addprefix check-,$(NAMES))

model: $(addprefix check-,$(NAMES))
	@echo "model: all $(words $(NAMES)) checks passed"

define CHECK_RULE
check-$(1):
	@mkdir -p $(BUILD)
	@echo "model: $(1): generating from $(2).m"
	@cp $(CURDIR)/$(2).m $(BUILD)/$(1).m
	@for setting in $(subst +, ,$(4)); do \
	  name=$$$${setting%%=*}; value=$$$${setting#*=}; \
	  grep -q "^  $$$$name : [0-9]*;" $(BUILD)/$(1).m || { echo "model: $(1): no constant $$$$name"; exit 1; }; \
	  sed -i "s/^  $$$$name : [0-9]*;/  $$$$name : $$$$value;/" $(BUILD)/$(1).m; \
	done
	@$(RUMUR) --quiet --threads $(THREADS) --output $(BUILD)/$(1).c $(BUILD)/$(1).m
	@$(CC) $(CFLAGS) -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
	@echo "model: $(1): running (expect $(subst _, ,$(3)))"
	@start=$$$$(date +%s); $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1; status=$$$$?; \
	  end=$$$$(date +%s); \
	  echo "model: $(1): $$$$(grep -a 'states, .* rules fired' $(BUILD)/$(1).log | tr -s ' \t' ' '), $$$$((end - start)) s wall"; \
	  if [ "$(3)" = pass ]; then \
	    if [ $$$$status -ne 0 ] || ! grep -aq 'No error found' $(BUILD)/$(1).log; then \
	      grep -a -A2 'error trace for' $(BUILD)/$(1).log | tail -1; \
	      echo "model: $(1): FAILED, see $(BUILD)/$(1).log"; exit 1; \
	    fi; \
	    if grep -aq 'not hit' $(BUILD)/$(1).log; then \
	      grep -a 'not hit' $(BUILD)/$(1).log; \
	      echo "model: $(1): FAILED, a cover was not reached"; exit 1; \
	    fi; \
	    echo "model: $(1): passed"; \
	  else \
	    if ! grep -aqF "$(subst _, ,$(3))" $(BUILD)/$(1).log; then \
	      echo "model: $(1): FAILED, the broken variant did not give the expected error"; exit 1; \
	    fi; \
	    echo "model: $(1): failed as expected, $$$$(grep -ac '^Rule' $(BUILD)/$(1).log) steps"; \
	  fi
endef

$(foreach c,$(CHECKS),$(eval $(call CHECK_RULE,$(word 1,$(subst :, ,$(c))),$(word 2,$(subst :, ,$(c))),$(word 3,$(subst :, ,$(c))),$(word 4,$(subst :, ,$(c))))))

clean:
	rm -rf $(BUILD)
