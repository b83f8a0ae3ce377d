# ============================================================================
# model.mk : Murphi protocol and pipeline models
# ============================================================================

MODEL_DIR     := $(BUILD)/model/murphi
MODEL_SOURCES := model/murphi/link.m model/murphi/pipeline.m
MODEL_LIMIT   := 300

# Deadlock means a state with no enabled rule. The link model's finished
# state keeps one empty rule, so stuttering there is not a deadlock.
RUMUR_FLAGS   := --threads 2 --pack-state off --deadlock-detection stuck

.PHONY: model model-mutants

# $(call model_check,NAME,SOURCE): generate, compile and run one verifier,
# failing on an error, a time-out or a missing verdict line
model_check = \
  mkdir -p $(MODEL_DIR) && \
  rumur $(RUMUR_FLAGS) $2 -o $(MODEL_DIR)/$1.c && \
  cc -O2 -mcx16 -o $(MODEL_DIR)/$1 $(MODEL_DIR)/$1.c -lpthread && \
  { timeout $(MODEL_LIMIT) $(MODEL_DIR)/$1 > $(MODEL_DIR)/$1.log 2>&1; \
    status=$$?; grep -E 'states, .* rules fired' $(MODEL_DIR)/$1.log; \
    if [ $$status -eq 124 ]; then echo "$1: time-out after $(MODEL_LIMIT) s"; exit 1; fi; \
    if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$1.log; then \
      grep -v Undefined $(MODEL_DIR)/$1.log | grep -E -A2 'failed|violated|undefined value|deadlock' ; \
      echo "$1: FAIL, trace in $(MODEL_DIR)/$1.log"; exit 1; fi; \
    echo "$1: pass"; }

model:
	$(call model_check,link,model/murphi/link.m)
	$(call model_check,pipeline,model/murphi/pipeline.m)

# ----------------------------------------------------------------------------
# Wrong rules
# ----------------------------------------------------------------------------

# Each variant sets MUTANT in a copy of the model and must fail with the
# property named beside it.
LINK_MUTANTS     := 1:out.of.order.or.twice 2:not.delivered 3:liveness
PIPELINE_MUTANTS := 1:overwritten.before.release 2:skid.overrun \
                    3:below.the.release.pointer|write.pointer.within.the.buffer 4:buffer.drains \
                    5:overwritten.before.release 6:overwritten.before.release

# $(call mutant_check,MODEL,NUMBER,PATTERN)
mutant_check = \
  mkdir -p $(MODEL_DIR)/mutants && \
  sed -e 's/^\(  MUTANT *: *\)0;/\1$2;/' model/murphi/$1.m > $(MODEL_DIR)/mutants/$1_$2.m && \
  rumur $(RUMUR_FLAGS) $(MODEL_DIR)/mutants/$1_$2.m -o $(MODEL_DIR)/mutants/$1_$2.c && \
  cc -O2 -mcx16 -o $(MODEL_DIR)/mutants/$1_$2 $(MODEL_DIR)/mutants/$1_$2.c -lpthread && \
  { timeout $(MODEL_LIMIT) $(MODEL_DIR)/mutants/$1_$2 > $(MODEL_DIR)/mutants/$1_$2.log 2>&1; \
    status=$$?; \
    if [ $$status -eq 124 ]; then echo "$1 mutant $2: time-out"; exit 1; fi; \
    if [ $$status -eq 0 ] || ! grep -E -q '$3' $(MODEL_DIR)/mutants/$1_$2.log; then \
      echo "$1 mutant $2: not caught by '$3'"; exit 1; fi; \
    echo "$1 mutant $2: caught ($3)"; }

model-mutants:
	$(foreach m,$(LINK_MUTANTS),$(call mutant_check,link,$(word 1,$(subst :, ,$m)),$(word 2,$(subst :, ,$m))) &&) true
	$(foreach m,$(PIPELINE_MUTANTS),$(call mutant_check,pipeline,$(word 1,$(subst :, ,$m)),$(word 2,$(subst :, ,$m))) &&) true
