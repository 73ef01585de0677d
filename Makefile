PYTHON ?= python3
SIGNOFF ?= signoff
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: test model-test cases function function-band function-trestle \
        place-band check-floorplan early early-band early-trestle \
        synth-trestle abstract-band clean signoff signoff-band signoff-trestle \
        layout-band views-band layout-trestle bump-sites-check tool-versions signoff-band_b signoff-trestle_b scan-shift-final \
        release $(addprefix release-,band trestle band_b trestle_b)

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
# that fails stops the run: use make -k to see every result. With make -j4
# the partition's sign-off and revision B run beside the top's layout. Each
# whole run records its figures in runs/signoff.csv, and its cores are
# pinned so that the runs beside each other stay within 15.
SIGNOFF_FLAGS ?= --record

# A layout repeats the recorded runs exactly only with their programs. The
# tools on PATH are compared with flow/tool_versions.txt before any layout,
# and a difference is printed and kept in build/tool_versions.diff. The
# layout goes on, because the sign-off command judges whatever it builds.
tool-versions:
	@mkdir -p build
	@sh flow/scripts/tool_versions.sh > build/tool_versions.txt
	@grep -v '^#' flow/tool_versions.txt > build/tool_versions_expected.txt
	@if diff build/tool_versions_expected.txt build/tool_versions.txt > build/tool_versions.diff; then \
	  echo "tools match flow/tool_versions.txt"; \
	else \
	  echo "note: tools differ from flow/tool_versions.txt, so the layout may not repeat the recorded runs:"; \
	  cat build/tool_versions.diff; \
	fi

layout-band: tool-versions
	$(MAKE) -C flow band-final

views-band: layout-band
	$(MAKE) -C flow band-abstract ABSTRACT_SOURCE=6_final

layout-trestle: views-band
	$(MAKE) -C flow trestle-final ABSTRACT_SOURCE=6_final

# A whole run's report stands for its verdict: a run that fails dates it
# back, so that make runs it again, and one that passed runs again only when
# its layout, its configuration or the sources that its benches read change.
SIGNOFF_SOURCES := $(shell find rtl tb tests/cases -type f 2>/dev/null)
REPORTS := build/signoff

# The included makefiles delete a failed target, which would take a failed
# run's report with it.
.PRECIOUS: $(foreach name,band trestle band_b trestle_b,$(REPORTS)/$(name)/report.json)

# signoff_run NAME, CORES, INPUTS
define signoff_run
$(REPORTS)/$(1)/report.json: $(3) signoff/$(1).toml $(SIGNOFF_SOURCES)
	$(SIGNOFF) run signoff/$(1).toml -j $(2) $(SIGNOFF_FLAGS) || { touch -d @0 $$@; exit 1; }
endef

$(eval $(call signoff_run,band,4,build/band/6_final.odb build/band/6_final.gds build/band/1_synth_ports.v))
$(eval $(call signoff_run,trestle,8,build/trestle/6_final.odb build/trestle/6_final.gds build/trestle/1_synth_ports.v \
  build/band/6_final.gds build/band/band.lef $(foreach corner,slow typical fast,build/band/band_$(corner).lib)))
$(eval $(call signoff_run,band_b,4,build/band_b/6_final.odb build/band_b/6_final.gds build/band_b/1_synth_ports.v \
  build/band_b/src/patched))
$(eval $(call signoff_run,trestle_b,6,build/trestle/6_final.odb build/trestle_b/6_final.gds \
  build/band_b/6_final.gds build/band_b/band.lef $(foreach corner,slow typical fast,build/band_b/band_$(corner).lib)))

signoff-band: layout-band
	$(MAKE) $(REPORTS)/band/report.json

signoff-trestle: layout-trestle signoff-band bump-sites-check
	$(MAKE) $(REPORTS)/trestle/report.json

# The power sources of both revisions of the top (signoff/trestle.toml and
# signoff/trestle_b.toml) are the bump sites that the top's power grid stage
# writes; this fails when either differs.
bump-sites-check: layout-trestle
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
	$(MAKE) $(REPORTS)/band_b/report.json

signoff-trestle_b: layout-trestle signoff-band_b bump-sites-check
	$(MAKE) trestle_b
	$(MAKE) $(REPORTS)/trestle_b/report.json

# The project's own checks on the final layouts: four-state simulation, flat
# timing at both corners in both modes, the targets, the chain output gates,
# the shift simulation through every chain of all four layouts, and the
# layer XOR of the two tops.
signoff: signoff-band signoff-trestle signoff-band_b signoff-trestle_b
	$(MAKE) checks scan-shift-final gds-xor-top

scan-shift-final:
	$(MAKE) -C flow scan-shift-final

# RELEASE
# The release bars on each level whose whole run has passed, each run in a
# folder of its own and with the cores of that level's whole run.
RELEASE_LEVELS := band trestle band_b trestle_b
release_cores_band := 4
release_cores_trestle := 8
release_cores_band_b := 4
release_cores_trestle_b := 6

release: $(addprefix release-,$(RELEASE_LEVELS))

$(addprefix release-,$(RELEASE_LEVELS)): release-%: $(REPORTS)/%/report.json
	$(SIGNOFF) run signoff/$*.toml -j $(release_cores_$*) --release --out build/release/$*

include checks/checks.mk
include eco/eco.mk
include flow/handoff.mk

clean:
	rm -rf build/band build/trestle build/signoff
