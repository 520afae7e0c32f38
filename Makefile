# Instance traversal queue

PYTHON ?= python3

.PHONY: test model-test lock vectors

test: lock model-test

lock:
	signoff lock

model-test:
	$(PYTHON) -m pytest -q tests

vectors:
	$(PYTHON) model/gen_fma_vectors.py

include model/model.mk
