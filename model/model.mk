# reference model: the bench's case files and the model's own tests

MODEL_BUILD := $(BUILD)/model
MODEL_PYTHON := PYTHONDONTWRITEBYTECODE=1 python3

.PHONY: cases model-test

cases:
	$(MODEL_PYTHON) model/gen_cases.py --out tests/cases

model-test:
	@mkdir -p $(MODEL_BUILD)
	set -o pipefail; $(MODEL_PYTHON) model/test_model.py 2>&1 | tee $(MODEL_BUILD)/test.log
