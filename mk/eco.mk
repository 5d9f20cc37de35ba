# Release 1.1 by ECO of the release-1.0 layout

PYTHON ?= python3
BUILD ?= build
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-src

# Copy the frozen sources and design file, apply the ECO's patches and point the design file at
# the copy.
# Unchanged files keep their dates, so that later steps rerun only on a change of content.
eco-src:
	rm -rf $(ECO_DIR)/src.new
	mkdir -p $(ECO_DIR)/src.new
	cp -r rtl tb design.json $(ECO_DIR)/src.new/
	for patch_file in $(ECO_PATCHES); do \
	  echo "applying $$patch_file"; \
	  patch -p1 --no-backup-if-mismatch -s -d $(ECO_DIR)/src.new < $$patch_file || exit 1; \
	done
	$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1] + ".new/design.json")); p = sys.argv[1] + "/"; \
	  d["files"] = [p + f for f in d["files"]]; d["bench"]["files"] = [p + f for f in d["bench"]["files"]]; \
	  json.dump(d, open(sys.argv[1] + ".new/design.json", "w"), indent=2)' $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	rsync -rc --delete $(ECO_DIR)/src.new/ $(ECO_SRC)/
	rm -rf $(ECO_DIR)/src.new
	@echo "sources of release 1.1 in $(ECO_SRC)"

.PHONY: eco-base-check

# Hold the rebuilt base to the release-1.0 layout, byte for byte
eco-base-check:
	grep -v '^#' eco/release-1.0.sha256 | sha256sum --strict -c -
