PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: all girth vectors shift-table model-check

all: girth

shift-table:
	$(PYTHON) model/gen_shift_table.py

girth:
	$(PYTHON) model/check_girth.py model/shift_table.txt
	! $(PYTHON) model/check_girth.py tests/cases/girth/planted_4cycle.txt

model-check:
	$(PYTHON) model/check_model.py

vectors:
	$(PYTHON) model/gen_vectors.py

-include flow/flow.mk
