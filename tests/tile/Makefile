# Tile unit and tile benches

PYTHON ?= python3
BUILD  ?=
RTL    ?=

OPTIONS = $(if $(BUILD),--build $(BUILD)) $(if $(RTL),--rtl $(RTL))

.PHONY: all quick bad-input

all:
	$(PYTHON) run_tests.py $(OPTIONS)

quick:
	$(PYTHON) run_tests.py --quick $(OPTIONS)

bad-input:
	$(PYTHON) run_tests.py --quick --bad-input $(OPTIONS)
