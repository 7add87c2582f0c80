# ============================================================================
# model.mk : Murphi models of the ordering protocol
# ============================================================================

MODEL_DIR     ?= model
MODEL_BUILD   ?= build/model
MODEL_NAMES   ?= messages pipeline
MODEL_TIMEOUT ?= 300
MODEL_THREADS ?= 2
MODEL_CFLAGS  ?= -std=c11 -O2 -mcx16

# Constant overrides, NAME=VALUE separated by spaces, applied to every model
# that declares NAME. A name that no model declares stops the run.
MODEL_SET     ?=

.PHONY: model $(MODEL_NAMES:%=model-%)

model: $(MODEL_NAMES:%=model-%)

$(MODEL_NAMES:%=model-%): model-%:
	@command -v rumur >/dev/null || { echo "model: rumur is not installed"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@cp $(MODEL_DIR)/$*.m $(MODEL_BUILD)/$*.m
	@for setting in $(MODEL_SET); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  grep -Eq "^ *$$name *:" $(MODEL_DIR)/$*.m || \
	    grep -Eq "^ *$$name *:" $(MODEL_NAMES:%=$(MODEL_DIR)/%.m) || \
	    { echo "model: no constant $$name"; exit 1; }; \
	  sed -E -i "s/^( *$$name *: *)[^;]+;/\1$$value;/" $(MODEL_BUILD)/$*.m; \
	done
	rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection off \
	  --output $(MODEL_BUILD)/$*.c $(MODEL_BUILD)/$*.m
	cc $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@echo "model $*: $(if $(MODEL_SET),$(MODEL_SET),as written)"
	@status=0; \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	grep -E "error\(s\) found|No error found|states, .* rules fired" $(MODEL_BUILD)/$*.log || true; \
	if [ $$status -eq 124 ]; then echo "model $*: over $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  sed -n "/error trace for/{n;n;p;q}" $(MODEL_BUILD)/$*.log; \
	  grep -E "cover .* not hit" $(MODEL_BUILD)/$*.log || true; \
	  echo "model $*: FAIL, trace in $(MODEL_BUILD)/$*.log"; exit 1; \
	fi; \
	echo "model $*: PASS"
