# Release 1.0 as the base of the release-1.1 ECO

BUILD ?= build
ECO_DIR := $(BUILD)/eco

.PHONY: eco-base-check eco-layout-check

# Hold the rebuilt base to the release-1.0 layout, and the ECO to the release-1.1 layout, byte
# for byte
eco-base-check:
	grep -v '^#' eco/release-1.0.sha256 | sha256sum --strict -c -

eco-layout-check:
	grep -v '^#' eco/release-1.1.sha256 | sha256sum --strict -c -
