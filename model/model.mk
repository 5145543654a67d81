# Protocol models

MODEL_NAMES := messages bank_pipeline
MODEL_MUTANTS := $(sort $(wildcard model/mutants/*/*.patch))

.PHONY: model
model:
	@mkdir -p build/model
	@for name in $(MODEL_NAMES); do model/check_model.sh $$name || exit 1; done
	@for patch in $(MODEL_MUTANTS); do model/check_model.sh --mutant $$patch || exit 1; done
