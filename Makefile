PYTHON ?= python3
SIGNOFF ?= signoff
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: test model-test cases function function-band function-trestle \
        place-band check-floorplan early early-band early-trestle \
        synth-trestle abstract-band clean signoff signoff-band signoff-trestle \
        layout-band views-band layout-trestle bump-sites-check signoff-band_b signoff-trestle_b

# CI
test: model-test four-state four-state-selftest function place-band check-floorplan early

# MODEL
model-test:
	$(PYTHON) -m unittest discover -s tests

cases:
	$(PYTHON) tests/gen_cases.py

# FUNCTION
function: function-band function-trestle

function-band:
	$(SIGNOFF) run signoff/band.toml --only $(FUNCTION_CHECKS)

function-trestle:
	$(SIGNOFF) run signoff/trestle.toml --only $(FUNCTION_CHECKS)

# LAYOUT
place-band:
	$(MAKE) -C flow band-place band-report

synth-trestle:
	$(MAKE) -C flow trestle-synth

abstract-band:
	$(MAKE) -C flow band-abstract

check-floorplan: place-band
	$(MAKE) -C flow band-check check-floorplan-selftest

# CONSTRAINTS BEFORE ROUTING
early: early-band early-trestle

early-band: place-band
	$(SIGNOFF) run signoff/band.toml --early build/band/3_place.odb

early-trestle: synth-trestle
	$(SIGNOFF) run signoff/trestle.toml --early build/trestle/1_synth.v

# SIGN-OFF
# Every level from its RTL to GDS, the partition's views from its routed
# database, the command on each level, and the project's own checks. A level
# that fails stops the run: use make -k to see every result.
layout-band:
	$(MAKE) -C flow band-final

views-band: layout-band
	$(MAKE) -C flow band-abstract ABSTRACT_SOURCE=6_final

layout-trestle: views-band
	$(MAKE) -C flow trestle-final ABSTRACT_SOURCE=6_final

signoff-band: layout-band
	$(SIGNOFF) run signoff/band.toml

signoff-trestle: layout-trestle signoff-band bump-sites-check
	$(SIGNOFF) run signoff/trestle.toml

# The power sources of both revisions of the top (signoff/trestle.toml and
# signoff/trestle_b.toml) are the bump sites that the top's power grid stage
# writes; this fails when either differs.
bump-sites-check:
	@test -f build/trestle/reports/bump_sites.toml || { echo "bump sites: build/trestle/reports/bump_sites.toml not found"; exit 1; }
	@for config in signoff/trestle.toml signoff/trestle_b.toml; do \
	  sed -n 's/^sources\.//p' $$config | cmp -s - build/trestle/reports/bump_sites.toml \
	    || { echo "bump sites: $$config differs from build/trestle/reports/bump_sites.toml"; exit 1; }; \
	  echo "bump sites: $$config matches the power grid stage"; \
	done

# Revision B: the partition's metal-only ECO on its routed database, and the
# top of revision A around it.
signoff-band_b: layout-band
	$(MAKE) band_b
	$(SIGNOFF) run signoff/band_b.toml

signoff-trestle_b: layout-trestle signoff-band_b bump-sites-check
	$(MAKE) trestle_b
	$(SIGNOFF) run signoff/trestle_b.toml

signoff: signoff-band signoff-trestle signoff-band_b signoff-trestle_b
	$(MAKE) checks

include checks/checks.mk
include eco/eco.mk

clean:
	rm -rf build/band build/trestle build/signoff
