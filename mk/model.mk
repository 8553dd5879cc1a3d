# ---------------------------------------------------------------------------
# Protocol models (Murphi), run outside CI

MODEL_DIR := $(BUILD_DIR)/model
MODEL_THREADS ?= 2
MODEL_TIME_LIMIT ?= 300

# Runs, each a model and the constants it changes
messages_SOURCE := model/murphi/messages.m
messages_SETTINGS :=
messages-tables_SOURCE := model/murphi/messages.m
messages-tables_SETTINGS := COMMANDS=1 SECOND_PORT_COMMANDS=0 CORE_RESETS=2 TABLE_WRITES=2 TRANSLATION=1
pipeline_SOURCE := model/murphi/pipeline.m
pipeline_SETTINGS :=
pipeline-one-port_SOURCE := model/murphi/pipeline.m
pipeline-one-port_SETTINGS := COMMANDS=4 SENDING_PORTS=1 RETURN_CREDITS=1 CHECK_REST=0

# Extra constants for every run of one model, for example MESSAGES_SET="FAULT=1"
MESSAGES_SET ?=
PIPELINE_SET ?=
model_set = $(if $(filter messages%,$(1)),$(MESSAGES_SET),$(PIPELINE_SET))

# A run copies the model, sets its constants, and fails unless the checker finds no error
# within the time limit.
# $(call model_run,RUN,SOURCE,SETTINGS)
define model_run
	@mkdir -p $(MODEL_DIR)/$(1)
	@cp $(2) $(MODEL_DIR)/$(1)/$(1).m
	@for setting in $(3); do \
		name=$${setting%%=*}; \
		value=$${setting#*=}; \
		sed -i "s/^\(  $$name : \)[0-9]*;/\1$$value;/" $(MODEL_DIR)/$(1)/$(1).m; \
		grep -q "^  $$name : $$value;" $(MODEL_DIR)/$(1)/$(1).m || { echo "$(1): no constant $$name" >&2; exit 1; }; \
	done
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $(MODEL_DIR)/$(1)/$(1).c $(MODEL_DIR)/$(1)/$(1).m
	cc -O2 -mcx16 -o $(MODEL_DIR)/$(1)/$(1) $(MODEL_DIR)/$(1)/$(1).c -lpthread
	@echo "$(1): $(or $(strip $(3)),default constants)"
	@start=$$(date +%s); \
	timeout $(MODEL_TIME_LIMIT) $(MODEL_DIR)/$(1)/$(1) > $(MODEL_DIR)/$(1)/$(1).log 2>&1; \
	status=$$?; \
	echo "$(1): exit $$status after $$(( $$(date +%s) - start )) s"; \
	grep -E 'rules fired in|error\(s\) found|No error found|not hit|violated|failed|Assertion|deadlock' \
		$(MODEL_DIR)/$(1)/$(1).log | sed 's/^[[:space:]]*/  /'; \
	if [ $$status -eq 124 ]; then echo "$(1): stopped at $(MODEL_TIME_LIMIT) s"; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$(1)/$(1).log; then \
		echo "$(1): FAILED, see $(MODEL_DIR)/$(1)/$(1).log"; \
		exit 1; \
	fi
endef

run_model = $(call model_run,$(1),$($(1)_SOURCE),$($(1)_SETTINGS) $(call model_set,$(1)))

.PHONY: model model-tools

# The model checker comes from the distribution's rumur package
model-tools:
	@command -v rumur >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }

# One run at a time, so that the models never use more than MODEL_THREADS threads
model: model-tools
	$(call run_model,messages)
	$(call run_model,messages-tables)
	$(call run_model,pipeline)
	$(call run_model,pipeline-one-port)

model-%: model-tools
	$(call run_model,$*)
