# Release 1.0 as the base of the release-1.1 ECO

PYTHON ?= python3
BUILD ?= build
ECO_DIR := $(BUILD)/eco
BASE_DIR := $(BUILD)/base
BASE_SRC := $(BASE_DIR)/src
BASE_PATCHES := $(sort $(wildcard eco/release-1.0/*.patch))
BASE_INPUTS = $(shell find rtl tb -type f) design.json $(BASE_PATCHES)

.PHONY: base-src eco-base-check eco-layout-check

# Copy rtl/, tb/ and design.json, apply release 1.0's patches and point the design file and the
# file list at the copy. Unchanged files keep their dates, so that later steps rerun only on a
# change of content.
base-src: $(BASE_SRC)/files.f

$(BASE_SRC)/files.f: $(BASE_INPUTS)
	rm -rf $(BASE_DIR)/src.new
	mkdir -p $(BASE_DIR)/src.new
	cp -r rtl tb design.json $(BASE_DIR)/src.new/
	for patch_file in $(BASE_PATCHES); do \
	  echo "applying $$patch_file"; \
	  patch -p1 --no-backup-if-mismatch -s -d $(BASE_DIR)/src.new < $$patch_file || exit 1; \
	done
	$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1] + ".new/design.json")); p = sys.argv[1] + "/"; \
	  d["files"] = [p + f for f in d["files"]]; d["bench"]["files"] = [p + f for f in d["bench"]["files"]]; \
	  json.dump(d, open(sys.argv[1] + ".new/design.json", "w"), indent=2)' $(BASE_SRC)
	mkdir -p $(BASE_SRC)
	rsync -rc --delete --exclude /files.f $(BASE_DIR)/src.new/ $(BASE_SRC)/
	rm -rf $(BASE_DIR)/src.new
	sed 's|^rtl/|$(BASE_SRC)/rtl/|' $(BASE_SRC)/rtl/files.f > $@
	@echo "sources of release 1.0 in $(BASE_SRC)"

# Hold the rebuilt base to the release-1.0 layout, and the ECO to the release-1.1 layout, byte
# for byte
eco-base-check:
	grep -v '^#' eco/release-1.0.sha256 | sha256sum --strict -c -

eco-layout-check:
	grep -v '^#' eco/release-1.1.sha256 | sha256sum --strict -c -
