MODEL_THREADS ?= 2

.PHONY: model
model:
	@command -v rumur >/dev/null 2>&1 || { echo "model: rumur is not installed (Debian package rumur)"; exit 1; }
	model/run_models.sh tests/cases/model_runs.txt $(BUILD)/model $(MODEL_THREADS)
