# Hummock-HIST build and checks. `make test` is what CI runs.

.DEFAULT_GOAL := test
THREADS ?= 4
CONFIG := signoff/hummock.toml

include tools/tools.mk
include Makefile.flow

.PHONY: test function model signoff

# CI
test: tools-check function place report-place equivalence early check-floorplan check-floorplan-selftest \
      check-constraints-selftest

# FUNCTION
function:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/function -j $(THREADS)

# PROTOCOL MODELS
model:
	$(MAKE) -C murphi

# FULL SIGN-OFF
signoff:
	signoff run $(CONFIG) -j $(THREADS)
