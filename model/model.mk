# Protocol models (make model, outside CI)

BUILD ?= build
MODEL_BUILD := $(BUILD)/model
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300

# Unpacked states and a 1 GB first seen set run the checked messages model
# in about half the time of the defaults, at a peak of about 0.4 GB.
MODEL_FLAGS := --pack-state off --set-capacity 1073741824

MODEL_RUNS := messages messages_hold messages_purge_first messages_dram_first \
  messages_drain messages_purge_room messages_store messages_rejoin \
  messages_resend messages_resend_held \
  messages_ageing messages_no_ageing messages_aged_first messages_one_entry \
  pipeline pipeline_keep pipeline_any_free_slot pipeline_bypass_until_write
MODEL_LOGS := $(MODEL_RUNS:%=$(MODEL_BUILD)/%.log)

.PHONY: model model-tool
model: $(MODEL_LOGS)
	@printf '%-30s %12s %8s  %s\n' run states seconds result
	@for log in $(MODEL_LOGS); do \
	  printf '%-30s %12s %8s  %s\n' "$$(basename $$log .log)" \
	    "$$(sed -n 's/^\t*\([0-9]*\) states,.*/\1/p' $$log | tail -1)" \
	    "$$(sed -n 's/^seconds //p' $$log)" \
	    "$$(sed -n 's/^result //p' $$log)"; \
	done

model-tool:
	@command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }

$(MODEL_BUILD):
	mkdir -p $@

# $(1) name, $(2) model, $(3) constant=value pairs, $(4) expected message,
# $(5) threads
define model_rule
$(MODEL_BUILD)/$(1).log: model/$(2).m model/model.mk | $(MODEL_BUILD) model-tool
	@rm -f $$@
	@cp model/$(2).m $(MODEL_BUILD)/$(1).m
	@for pair in $(3); do \
	  constant=$$$${pair%%=*}; \
	  value=$$$${pair#*=}; \
	  grep -q "^  $$$$constant: " $(MODEL_BUILD)/$(1).m || { echo "$(1): no constant $$$$constant"; exit 1; }; \
	  sed -i "s/^  $$$$constant: .*;/  $$$$constant: $$$$value;/" $(MODEL_BUILD)/$(1).m; \
	done
	rumur --threads $(5) $(MODEL_FLAGS) $(if $(4),,--scalarset-schedules off) \
	  --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	cc -std=c11 -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@start=$$$$(date +%s); \
	timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$(1) > $$@.run 2>&1; status=$$$$?; \
	echo "seconds $$$$(( $$$$(date +%s) - start ))" >> $$@.run; \
	if [ $$$$status -eq 124 ]; then \
	  echo "$(1): over $(MODEL_TIME_LIMIT) s"; exit 1; \
	elif [ -z "$(4)" ]; then \
	  if [ $$$$status -ne 0 ] || ! grep -q "No error found" $$@.run; then \
	    grep -A3 "error trace for" $$@.run; grep "violated" $$@.run; \
	    echo "$(1): FAILED, trace in $$@.run"; exit 1; \
	  fi; \
	  echo "result pass" >> $$@.run; \
	else \
	  if [ $$$$status -eq 0 ] || ! { grep -A3 "error trace for" $$@.run; \
	       grep "violated" $$@.run; } | grep -q "$(4)"; then \
	    echo "$(1): expected \"$(4)\" was not found"; exit 1; \
	  fi; \
	  echo "result fails as expected ($(4))" >> $$@.run; \
	fi
	@mv $$@.run $$@
endef

# A run with an expected message passes only if the verifier stops on that
# message, so each variant shows that the model still sees the fault that
# its rule guards against. Safety variants run on one thread, because the
# search is then breadth first and stops on the shortest trace every time.
# Liveness is decided only after the whole state space has been seen, so
# those runs and the checked configurations take every thread.
$(eval $(call model_rule,messages,messages,,,$(MODEL_THREADS)))
$(eval $(call model_rule,messages_hold,messages,HOLD_RULE=false,no copy that the directory does not track,1))
$(eval $(call model_rule,messages_purge_first,messages,PURGE_FIRST_RULE=false,no copy that the directory does not track,1))
$(eval $(call model_rule,messages_dram_first,messages,DRAM_FIRST_RULE=false,memory is current when no node owns the line,1))
$(eval $(call model_rule,messages_drain,messages,DRAIN_RULE=false,deadlock,1))
$(eval $(call model_rule,messages_purge_room,messages,PURGE_ROOM_RULE=false,deadlock,1))
$(eval $(call model_rule,messages_store,messages,STORE_RULE=false,a winning STORE_COND stores onto the value its LOAD_LINKED read,1))
$(eval $(call model_rule,messages_rejoin,messages,REJOIN_RULE=false,deadlock,1))
# Cut down: with list members' requests the liveness proof of this
# variant takes about 370 s, and the fault needs none of them.
$(eval $(call model_rule,messages_resend,messages,RESEND_RULE=false MEMBER_REQUESTS=false,every purge can be answered,$(MODEL_THREADS)))
$(eval $(call model_rule,messages_resend_held,messages,RESEND_HELD_RULE=false MEMBER_REQUESTS=false,every purge can be answered,$(MODEL_THREADS)))
# The DR-25 case with one line, one reservation entry for both nodes and a
# node that may give up after its LOAD_LINKED. Without ageing no
# STORE_COND can win once that node has given up.
MODEL_STALE_HOLDER := LINE_COUNT=1 RES_DEPTH=1 GIVE_UP=true
$(eval $(call model_rule,messages_ageing,messages,$(MODEL_STALE_HOLDER) LLSC_ONLY=true,,$(MODEL_THREADS)))
$(eval $(call model_rule,messages_no_ageing,messages,$(MODEL_STALE_HOLDER) LLSC_ONLY=true AGEING_RULE=false,some STORE_COND can win,$(MODEL_THREADS)))
$(eval $(call model_rule,messages_aged_first,messages,$(MODEL_STALE_HOLDER) LLSC_ONLY=true AGED_FIRST_RULE=false,a contender fails at most once after the stale entry has aged,1))
$(eval $(call model_rule,messages_one_entry,messages,$(MODEL_STALE_HOLDER),,$(MODEL_THREADS)))
$(eval $(call model_rule,pipeline,pipeline,,,$(MODEL_THREADS)))
$(eval $(call model_rule,pipeline_keep,pipeline,KEEP_WRITE_REGISTER=true,,$(MODEL_THREADS)))
$(eval $(call model_rule,pipeline_any_free_slot,pipeline,ANY_FREE_SLOT=true,differs from the reference,1))
$(eval $(call model_rule,pipeline_bypass_until_write,pipeline,BYPASS_UNTIL_WRITE=true,differs from the reference,1))
