#==============================================================================
# background.mk : patched sources of the background-level change
#==============================================================================

.PHONY: eco-background-sources eco-background-inputs

PYTHON ?= python3

ECO_BACKGROUND       = eco/background
ECO_BACKGROUND_BUILD = build/eco/background

# Applied in this order, each to the copy as a whole. The testbench patch
# is optional until it lands.
ECO_BACKGROUND_PATCHES = $(ECO_BACKGROUND)/rtl.patch \
                         $(ECO_BACKGROUND)/model.patch \
                         $(wildcard $(ECO_BACKGROUND)/tb.patch)

#------------------------------------------------------------------------------
# Input digest
#------------------------------------------------------------------------------

# The digest file is rewritten only when its content changes, so the copy is
# made again after any change to the sources, the patches or this file, and
# never otherwise (a change to the ECO stage alone leaves the copy and its
# synthesis as they are).
ECO_BACKGROUND_DIGEST = $(ECO_BACKGROUND_BUILD)/inputs.sha256

eco-background-inputs:
	mkdir -p $(ECO_BACKGROUND_BUILD)
	find rtl model tb design.json $(ECO_BACKGROUND_PATCHES) $(ECO_BACKGROUND)/background.mk -type f ! -path '*/__pycache__/*' -print0 \
	  | sort -z | xargs -0 sha256sum >$(ECO_BACKGROUND_DIGEST).tmp
	if cmp -s $(ECO_BACKGROUND_DIGEST).tmp $(ECO_BACKGROUND_DIGEST); then \
	  rm $(ECO_BACKGROUND_DIGEST).tmp; \
	else \
	  mv $(ECO_BACKGROUND_DIGEST).tmp $(ECO_BACKGROUND_DIGEST); \
	fi

$(ECO_BACKGROUND_DIGEST): eco-background-inputs ;

#------------------------------------------------------------------------------
# Design file of the copy
#------------------------------------------------------------------------------

# Written from the released design.json, never copied from it, so that a
# copy that failed to patch has no design file that names the released RTL.
# Every RTL, bench and model path points into the copy. The released vectors
# stay where the released bench reads them, and the vectors that only the
# patched model writes are added from the copy. The two runs of the patched
# bench are added only with its patch.
define ECO_BACKGROUND_DESIGN
import json
import os
import sys

build, with_bench = sys.argv[1], sys.argv[2] == "1"
design = json.load(open("design.json"))
bench = design["bench"]

design["files"] = [os.path.join(build, path) for path in design["files"]]
design["model"] = os.path.join(build, design["model"])
bench["files"] = [os.path.join(build, path) for path in bench["files"]]

released = {os.path.basename(path) for path in bench["data"]}
cases = os.path.join(build, "tests", "cases")
added = sorted(name for name in os.listdir(cases) if name not in released)
bench["data"] += [os.path.join(cases, name) for name in added]

if with_bench:
    bench["plusargs"] += ["+test=background", "+test=background_reset"]

json.dump(design, open(os.path.join(build, "design.json"), "w"), indent=2)
print(f"design.json: {len(added)} added vector files, {len(bench['plusargs'])} runs")
endef
export ECO_BACKGROUND_DESIGN

#------------------------------------------------------------------------------
# Patched copy
#------------------------------------------------------------------------------

# A patch must apply exactly (no fuzz, no offset guesses past a reject), and
# a failed patch leaves no stamp, so the next call starts again from scratch.
$(ECO_BACKGROUND_BUILD)/sources.done: $(ECO_BACKGROUND_DIGEST)
	rm -f $@
	rm -rf $(ECO_BACKGROUND_BUILD)/rtl $(ECO_BACKGROUND_BUILD)/model $(ECO_BACKGROUND_BUILD)/tb \
	  $(ECO_BACKGROUND_BUILD)/tests $(ECO_BACKGROUND_BUILD)/design.json
	cp -r rtl model tb $(ECO_BACKGROUND_BUILD)/
	rm -rf $(ECO_BACKGROUND_BUILD)/model/__pycache__
	for patch in $(ECO_BACKGROUND_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	    -d $(ECO_BACKGROUND_BUILD) -i $(abspath $$patch) || exit 1; \
	done

	$(PYTHON) $(ECO_BACKGROUND_BUILD)/model/generate_vectors.py --output $(ECO_BACKGROUND_BUILD)/tests/cases

	$(PYTHON) -c "$$ECO_BACKGROUND_DESIGN" $(ECO_BACKGROUND_BUILD) \
	  $(if $(wildcard $(ECO_BACKGROUND)/tb.patch),1,0)
	touch $@

eco-background-sources: $(ECO_BACKGROUND_BUILD)/sources.done
