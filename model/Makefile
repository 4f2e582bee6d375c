BUILD ?= ../build/model
THREADS ?= 4
LIMIT ?= 300

pass := protocol pipeline pipeline_deep
fail := protocol_ways_off protocol_ways_plan protocol_ways_amended protocol_count_off \
        protocol_limit_off pipeline_ways_amended pipeline_count_off pipeline_order_off \
        pipeline_chain_off pipeline_pass_off

.PHONY: all $(pass) $(fail)

all: $(pass) $(fail)

# name, source, deadlock mode, constant settings (NAME=VALUE), expected error or empty
define verify
	@set -e; \
	mkdir -p $(BUILD); \
	cp $(2) $(BUILD)/$(1).m; \
	for setting in $(4); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  grep -q "^  $$name: " $(BUILD)/$(1).m || { echo "$(1): no constant $$name"; exit 1; }; \
	  sed -i "s/^  $$name: .*;/  $$name: $$value;/" $(BUILD)/$(1).m; \
	  grep -q "^  $$name: $$value;" $(BUILD)/$(1).m || { echo "$(1): $$name not set"; exit 1; }; \
	done; \
	rumur --quiet --threads $(THREADS) --deadlock-detection $(3) --output $(BUILD)/$(1).c $(BUILD)/$(1).m; \
	cc -O2 -mcx16 -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread; \
	status=0; \
	timeout $(LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1 || status=$$?; \
	summary=$$(grep -E '^[[:space:]]+[0-9]+ states, ' $(BUILD)/$(1).log | tail -1 | sed 's/^[[:space:]]*//'); \
	if [ $$status -eq 124 ]; then echo "$(1): FAIL, no result within $(LIMIT) s"; exit 1; fi; \
	if [ -z "$(5)" ]; then \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $(BUILD)/$(1).log; then \
	    echo "$(1): pass as expected, $$summary"; \
	  else \
	    echo "$(1): FAIL, see $(BUILD)/$(1).log"; exit 1; \
	  fi; \
	else \
	  if [ $$status -ne 0 ] && grep -q "$(5)" $(BUILD)/$(1).log; then \
	    echo "$(1): violation found as expected ($(5)), $$summary"; \
	  else \
	    echo "$(1): FAIL, expected \"$(5)\", see $(BUILD)/$(1).log"; exit 1; \
	  fi; \
	fi
endef

protocol:
	$(call verify,$@,pcache_protocol.m,stuck,,)

pipeline:
	$(call verify,$@,pcache_pipeline.m,stuttering,,)

pipeline_deep:
	$(call verify,$@,pcache_pipeline.m,off,QUEUE_SIZE=3 LIST_SIZE=3 FULL_ENVIRONMENT=false PROGRESS=false,)

protocol_ways_off:
	$(call verify,$@,pcache_protocol.m,stuck,WAYS_RULE=0,deadlock)

protocol_ways_plan:
	$(call verify,$@,pcache_protocol.m,stuck,WAYS_RULE=1,deadlock)

protocol_ways_amended:
	$(call verify,$@,pcache_protocol.m,stuck,WAYS_RULE=2,deadlock)

protocol_count_off:
	$(call verify,$@,pcache_protocol.m,stuck,COUNT_RULE=false,deadlock)

protocol_limit_off:
	$(call verify,$@,pcache_protocol.m,stuck,OUT_LIMIT=QUEUE_SIZE+1,miss queue overflow)

pipeline_ways_amended:
	$(call verify,$@,pcache_pipeline.m,stuttering,WAYS_RULE=2,deadlock)

pipeline_count_off:
	$(call verify,$@,pcache_pipeline.m,stuttering,COUNT_RULE=false,deadlock)

pipeline_order_off:
	$(call verify,$@,pcache_pipeline.m,stuttering,READY_RULE=0,count waiter passed an older one of its entry)

pipeline_chain_off:
	$(call verify,$@,pcache_pipeline.m,stuttering,READY_RULE=1,deadlock)

pipeline_pass_off:
	$(call verify,$@,pcache_pipeline.m,stuttering,JOIN_RULE=false,lock passed a waiting lock of its primitive)
