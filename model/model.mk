# Murphi models of the issue, retry and window protocol

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_ROOT := $(abspath $(MODEL_DIR)/..)
MODEL_BUILD ?= $(MODEL_ROOT)/build/model
MODEL_THREADS ?= 2
MODEL_SECONDS ?= 300
RUMUR ?= rumur
MODEL_CC ?= gcc
MODEL_CFLAGS := -std=c11 -O2 -mcx16

# Generate, compile and run one model, failing on a time-out or any error
# $(1) source file, $(2) name under the build folder
define model_check
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found (Debian package rumur)"; exit 1; }
	@echo "model: generating $(2) from $(notdir $(1))"
	@mkdir -p $(dir $(MODEL_BUILD)/$(2))
	@$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection off --colour off --output $(MODEL_BUILD)/$(2).c $(1)
	@echo "model: compiling $(2)"
	@$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(2) $(MODEL_BUILD)/$(2).c -lpthread
	@echo "model: checking $(2) (at most $(MODEL_SECONDS) s, $(MODEL_THREADS) threads)"
	@start=$$(date +%s); \
	timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$(2) > $(MODEL_BUILD)/$(2).log 2>&1; \
	status=$$?; \
	echo "$$(( $$(date +%s) - start ))" > $(MODEL_BUILD)/$(2).seconds; \
	if [ $$status -eq 124 ]; then echo "model: $(2) timed out"; fi; \
	grep -A3 "^State Space Explored" $(MODEL_BUILD)/$(2).log | grep "states," | sed 's/^[[:space:]]*/model: $(2) /'; \
	echo "model: $(2) took $$(cat $(MODEL_BUILD)/$(2).seconds) s"; \
	echo $$status > $(MODEL_BUILD)/$(2).status
endef

# Require a clean pass
# $(1) name under the build folder
define model_pass
	@if [ "$$(cat $(MODEL_BUILD)/$(1).status)" = 0 ] && grep -q "No error found" $(MODEL_BUILD)/$(1).log; then \
	  echo "model: $(1) PASS"; \
	else \
	  grep -A2 "error trace for the error" $(MODEL_BUILD)/$(1).log | tail -1; \
	  echo "model: $(1) FAIL (see $(MODEL_BUILD)/$(1).log)"; \
	  exit 1; \
	fi
endef

# Plant a fault with sed and require the model to catch it
# $(1) variant, $(2) model, $(3) sed script, $(4) text the error must contain
define model_fault
	@mkdir -p $(MODEL_BUILD)/faults
	@echo "model: planting $(1) into $(2)"
	@sed $(3) $(MODEL_DIR)/$(2).m > $(MODEL_BUILD)/faults/$(1).m
	@if cmp -s $(MODEL_DIR)/$(2).m $(MODEL_BUILD)/faults/$(1).m; then echo "model: $(1) changed nothing"; exit 1; fi
	$(call model_check,$(MODEL_BUILD)/faults/$(1).m,faults/$(1))
	@if [ "$$(cat $(MODEL_BUILD)/faults/$(1).status)" != 0 ] && grep -q -e $(4) $(MODEL_BUILD)/faults/$(1).log; then \
	  echo "model: $(1) caught: $$(grep -e $(4) $(MODEL_BUILD)/faults/$(1).log | head -1 | sed 's/^[[:space:]]*//')"; \
	  echo "$(1) caught" >> $(MODEL_BUILD)/faults/summary; \
	else \
	  echo "model: $(1) NOT caught (see $(MODEL_BUILD)/faults/$(1).log)"; \
	  echo "$(1) missed" >> $(MODEL_BUILD)/faults/summary; \
	fi
endef

.PHONY: model model-faults model-messages model-issue-pipe

model: model-messages model-issue-pipe

model-messages:
	$(call model_check,$(MODEL_DIR)/voq_messages.m,voq_messages)
	$(call model_pass,voq_messages)

model-issue-pipe:
	$(call model_check,$(MODEL_DIR)/voq_issue_pipe.m,voq_issue_pipe)
	$(call model_pass,voq_issue_pipe)

# Check that each property fails on a design with a known fault
model-faults:
	@mkdir -p $(MODEL_BUILD)/faults
	@rm -f $(MODEL_BUILD)/faults/summary
	$(call model_fault,messages_no_pending_check,voq_messages,'s/return pending\[b\] > 0;/return false;/',"stale or later data")
	$(call model_fault,messages_no_index_rule,voq_messages,'/& !read_outstanding(c)/d',"stale or later data")
	$(call model_fault,messages_no_starvation_guard,voq_messages,'s/ & read_wait < READ_WAIT_LIMIT;/;/',"cannot starve a deferred read")
	$(call model_fault,messages_no_alternation,voq_messages,'s/take_read := read_candidate & (write_count = 0 | !last_was_read);/take_read := read_candidate;/',"a write waits for at most one read")
	$(call model_fault,messages_credit_reload,voq_messages,'s/^    command_credit := 0;$$/    command_credit := CTL_BUFFERS;/',"command credits are conserved")
	$(call model_fault,messages_credit_bound,voq_messages,-e '/^invariant "command credits are conserved"$$/$(model_comma)/;$$/d' -e 's/^  command_credit := command_credit + 1;$$/  if configuration_loaded \& command_credit < 1 then\n    command_credit := command_credit + 1;\n  end;/',"every accepted request and write drains")
	$(call model_fault,messages_issue_unrecorded,voq_messages,'/^  window\[read.port\].state\[read.slot\] := SLOT_ISSUED;$$/d',"tag that is not outstanding")
	$(call model_fault,pipe_no_pending_check,voq_issue_pipe,'s/return pending\[b\] > 0;/return false;/',"ahead of the write of its cell")
	$(call model_fault,pipe_no_bypass,voq_issue_pipe,'s/if sram_write.valid & sram_write.address = old_first then/if false then/',"undefined\|oldest first")
	$(call model_fault,pipe_entry_not_freed,voq_issue_pipe,'s/free\[refilled\[bank\]\] := true;/free[refilled[bank]] := false;/',"exactly one owner")
	$(call model_fault,pipe_no_alternation,voq_issue_pipe,'s/(write_count = 0 | !last_was_read)/true/g',"a write waits for at most one read")
	$(call model_fault,pipe_no_starvation_guard,voq_issue_pipe,'s/return write_count < WRITE_DEPTH & read_wait < READ_WAIT_LIMIT;/return write_count < WRITE_DEPTH;/',"cannot starve a deferred read")
	$(call model_fault,pipe_no_refill_start,voq_issue_pipe,'s/if list\[read_bank\].first != list\[read_bank\].tail | defer & defer_bank = read_bank then/if list[read_bank].first != list[read_bank].tail then/',"the same edge emptied")
	$(call model_fault,pipe_no_room_check,voq_issue_pipe,'s/return available_entries() >= in_flight & /return /',"append without a spare retry entry")
	@echo "model: $$(grep -c ' caught$$' $(MODEL_BUILD)/faults/summary) planted faults caught, $$(grep -c ' missed$$' $(MODEL_BUILD)/faults/summary) missed"
	@! grep -q ' missed$$' $(MODEL_BUILD)/faults/summary

model_comma := ,
