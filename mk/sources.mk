# Sources of each release, built in copies

PYTHON ?= python3
BUILD ?= build

# rtl/, tb/ and design.json hold release 1.5's sources. Release 1.5 keeps its change as patches in
# eco/release-1.5/ (the clock gates, the bucket function, the reset crossings, the bench and the
# design file), which release 1.4's copy takes back. Each earlier release takes
# back the patches of the release after it, last patch first: release 1.3 those of
# eco/release-1.4/ and release 1.2, which is release 1.1's RTL, those of eco/release-1.3/. Release
# 1.0 applies eco/release-1.0/ to release 1.2's sources. Each copy starts from rtl/, tb/ and
# design.json and takes the whole chain, so that no copy waits for another.
BASE_DIR := $(BUILD)/base
BASE_SRC := $(BASE_DIR)/src
R12_DIR := $(BUILD)/r12
R12_SRC := $(R12_DIR)/src
R13_DIR := $(BUILD)/r13
R13_SRC := $(R13_DIR)/src
R14_DIR := $(BUILD)/r14
R14_SRC := $(R14_DIR)/src

# Patches of each release, in the order that applies them, and that order reversed
release_patches = $(sort $(wildcard eco/release-$(1)/*.patch))
reverse_words = $(if $(1),$(call reverse_words,$(wordlist 2,$(words $(1)),$(1))) $(firstword $(1)))
release_patches_back = $(strip $(call reverse_words,$(call release_patches,$(1))))

# Patches taken back by each copy, in turn
R14_PATCHES_BACK := $(call release_patches_back,1.5)
R13_PATCHES_BACK := $(strip $(R14_PATCHES_BACK) $(call release_patches_back,1.4))
R12_PATCHES_BACK := $(strip $(R13_PATCHES_BACK) $(call release_patches_back,1.3))
BASE_PATCHES_BACK := $(R12_PATCHES_BACK)
BASE_PATCHES := $(call release_patches,1.0)
SOURCE_INPUTS = $(shell find rtl tb -type f) design.json

.PHONY: base-src r12-src r13-src r14-src r14f-src

# Copy rtl/, tb/ and design.json into $(1), take back the patches $(2) and apply the patches $(3),
# then point the design file and the file list at the copy. Unchanged files keep their dates, so
# that later steps rerun only on a change of content.
define copy_sources
	rm -rf $(1).new
	mkdir -p $(1).new
	cp -r rtl tb design.json $(1).new/
	$(if $(2),for patch_file in $(2); do \
	  echo "taking back $$patch_file"; \
	  patch -R -p1 --no-backup-if-mismatch -s -d $(1).new < $$patch_file || exit 1; \
	done)
	$(if $(3),for patch_file in $(3); do \
	  echo "applying $$patch_file"; \
	  patch -p1 --no-backup-if-mismatch -s -d $(1).new < $$patch_file || exit 1; \
	done)
	$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1] + ".new/design.json")); p = sys.argv[1] + "/"; \
	  d["files"] = [p + f for f in d["files"]]; d["bench"]["files"] = [p + f for f in d["bench"]["files"]]; \
	  json.dump(d, open(sys.argv[1] + ".new/design.json", "w"), indent=2)' $(1)
	mkdir -p $(1)
	rsync -rc --delete --exclude /files.f $(1).new/ $(1)/
	rm -rf $(1).new
	sed 's|^rtl/|$(1)/rtl/|' $(1)/rtl/files.f > $(1)/files.f
endef

# Release 1.4
r14-src: $(R14_SRC)/files.f

$(R14_SRC)/files.f: $(SOURCE_INPUTS) $(R14_PATCHES_BACK)
	$(call copy_sources,$(R14_SRC),$(R14_PATCHES_BACK),)
	@echo "sources of release 1.4 in $(R14_SRC)"

# Release 1.4 with release 1.5's fixes, the reference of the proofs and the lockstep run of the
# gated clock distribution: rtl/ with only the clock gates (eco/release-1.5/rtl.patch) taken back
R14F_DIR := $(BUILD)/r14f
R14F_SRC := $(R14F_DIR)/src
R14F_PATCHES_BACK := eco/release-1.5/rtl.patch

r14f-src: $(R14F_SRC)/files.f

$(R14F_SRC)/files.f: $(SOURCE_INPUTS) $(R14F_PATCHES_BACK)
	$(call copy_sources,$(R14F_SRC),$(R14F_PATCHES_BACK),)
	@echo "sources of release 1.4 with release 1.5's fixes in $(R14F_SRC)"

# Release 1.3
r13-src: $(R13_SRC)/files.f

$(R13_SRC)/files.f: $(SOURCE_INPUTS) $(R13_PATCHES_BACK)
	$(call copy_sources,$(R13_SRC),$(R13_PATCHES_BACK),)
	@echo "sources of release 1.3 in $(R13_SRC)"

# Release 1.2, which is release 1.1's RTL
r12-src: $(R12_SRC)/files.f

$(R12_SRC)/files.f: $(SOURCE_INPUTS) $(R12_PATCHES_BACK)
	$(call copy_sources,$(R12_SRC),$(R12_PATCHES_BACK),)
	@echo "sources of releases 1.1 and 1.2 in $(R12_SRC)"

# Release 1.0
base-src: $(BASE_SRC)/files.f

$(BASE_SRC)/files.f: $(SOURCE_INPUTS) $(BASE_PATCHES_BACK) $(BASE_PATCHES)
	$(call copy_sources,$(BASE_SRC),$(BASE_PATCHES_BACK),$(BASE_PATCHES))
	@echo "sources of release 1.0 in $(BASE_SRC)"

# A file of a copy is made with its file list. The file list is only an order-only prerequisite,
# because the copy keeps older dates for unchanged files, and a make -n would otherwise take every
# file of the copy for remade. Every target that reads the copy names its file list as well.
define copy_file_rules
$(1)/design.json: | $(1)/files.f ;
$(1)/rtl/%: | $(1)/files.f ;
$(1)/tb/%: | $(1)/files.f ;
endef
$(foreach copy,$(BASE_SRC) $(R12_SRC) $(R13_SRC) $(R14_SRC) $(R14F_SRC),$(eval $(call copy_file_rules,$(copy))))
