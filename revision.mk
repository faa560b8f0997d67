# Revision 2.1 of Assabet-NCC, a metal-only ECO on release 2.0

REVISION_DIR := $(BUILD)/r21
REVISION_PATCHES := $(wildcard eco/r21/rtl.patch eco/r21/model.patch eco/r21/tb.patch)
REVISION_RUNS :=
REVISION_CONFIG := signoff/$(DESIGN)_r21.toml

# The revision runs the functional ECO stage in metal-only mode, in a build
# folder of its own, on release 2.0's final layout.
REVISION_MAKE = $(MAKE) --no-print-directory FUNCTIONAL_ECO_MODE=metal FUNCTIONAL_ECO_DIR=$(REVISION_DIR) \
    FUNCTIONAL_ECO_PATCHES="$(REVISION_PATCHES)" FUNCTIONAL_ECO_RUNS="$(REVISION_RUNS)" FUNCTIONAL_ECO_PREFIX=eco21_ \
    FUNCTIONAL_ECO_CONFIG=$(REVISION_CONFIG) FUNCTIONAL_ECO_VIEWS=views/r21 FUNCTIONAL_ECO_BASE_DIGEST=eco/r21/base.sha256

.PHONY: revision revision-bench revision-checks revision-signoff revision-views revision-ci

revision:
	$(REVISION_MAKE) functional-eco

revision-bench revision-checks revision-signoff revision-views: revision-%:
	$(REVISION_MAKE) functional-eco-$*

# the metal-only stage and its self-tests, for every landing
revision-ci:
	$(REVISION_MAKE) functional-eco functional-eco-check-floorplan functional-eco-base-check functional-eco-bind-selftest \
	    functional-eco-masks functional-eco-masks-selftest functional-eco-spares-selftest \
	    functional-eco-exhausted-selftest merge-map-selftest
