# Metal-only ECO check of Assabet-NCC on release 3.0's final layout

ECO_CHECK_DIR := $(BUILD)/eco_check
ECO_CHECK_PATCHES := eco/check/rtl.patch

# The check change (eco/check/rtl.patch: LOSS set also on a frame that
# ends with an error flag, and ID 0x4E43_0301) runs through the functional
# ECO stage in metal-only mode, in a build folder of its own, on this
# checkout's final layout. No configuration signs it off; the stage's own
# checks and self-tests judge it. Its base digest is release 3.0's final
# DEF, which release 3.1 kept, so it runs at commit f22c08e and is not part
# of the checks of release 3.2's layout, in whose spares the change finds
# no free buffer within 100 um of one driver.
ECO_CHECK_MAKE = $(MAKE) --no-print-directory FUNCTIONAL_ECO_MODE=metal FUNCTIONAL_ECO_DIR=$(ECO_CHECK_DIR) \
    FUNCTIONAL_ECO_PATCHES="$(ECO_CHECK_PATCHES)" FUNCTIONAL_ECO_RUNS= FUNCTIONAL_ECO_PREFIX=ecochk_ \
    FUNCTIONAL_ECO_BASE_DIGEST=eco/check/base.sha256

.PHONY: eco-check

eco-check:
	$(ECO_CHECK_MAKE) functional-eco functional-eco-check-floorplan functional-eco-base-check functional-eco-bind-selftest \
	    functional-eco-masks functional-eco-masks-selftest functional-eco-spares-selftest \
	    functional-eco-exhausted-selftest
