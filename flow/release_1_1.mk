# Release 1.1, rebuilt from its own commit into the build folder
#
# Its final layout is the start of the metal-only ECO of release 1.2 and of
# sign-off's [frozen] check, which holds release 1.2 to release 1.1's base
# layers, ports, pins, pin order and outline. The commit's files are taken from
# git and laid out by that commit's own Makefile and flow, at its own thread
# count, in build/release_1.1/src, whose build folder is build/release_1.1/build.
# The rebuilt final DEF must equal release 1.1's, byte for byte. Release 1.1
# takes about 25 minutes from synthesis to GDS at 8 threads.

RELEASE_1_1_COMMIT := 2e69aeabb5bec09e2ff2c8879739a2c1e1658ab1
RELEASE_1_1_DEF_SHA256 := 059bef5d979d87cfaf3caea1980e6f951688cb8e66ba28b8a9aca6073bb08b2e
RELEASE_1_1_DIR := build/release_1.1
RELEASE_1_1_SRC := $(RELEASE_1_1_DIR)/src
RELEASE_1_1_LAYOUT := $(RELEASE_1_1_DIR)/build/layout

# Take the commit's files, once for each commit
$(RELEASE_1_1_DIR)/commit: FORCE
	@mkdir -p $(@D)
	@if [ "$$(cat $@ 2>/dev/null)" != "$(RELEASE_1_1_COMMIT)" ]; then \
	    git cat-file -e $(RELEASE_1_1_COMMIT)^{commit} 2>/dev/null \
	        || { echo "release-1.1: commit $(RELEASE_1_1_COMMIT) is not in this clone (a shallow clone lacks it)"; exit 1; }; \
	    rm -rf $(RELEASE_1_1_SRC) $(RELEASE_1_1_DIR)/build; \
	    mkdir -p $(RELEASE_1_1_SRC) $(RELEASE_1_1_DIR)/build; \
	    git archive $(RELEASE_1_1_COMMIT) | tar -x -C $(RELEASE_1_1_SRC); \
	    ln -s ../build $(RELEASE_1_1_SRC)/build; \
	    echo $(RELEASE_1_1_COMMIT) >$@; \
	    echo "release-1.1: took the files of commit $(RELEASE_1_1_COMMIT)"; \
	fi

# Lay it out with its own Makefile and compare the final DEF with release 1.1's
# Its own thread count is pinned in its flow/settings.tcl.
.PHONY: release-1.1
release-1.1: $(RELEASE_1_1_DIR)/commit
	@echo "release-1.1: laying out commit $(RELEASE_1_1_COMMIT) in $(RELEASE_1_1_DIR)"
	@MAKEFLAGS= $(MAKE) --no-print-directory -C $(RELEASE_1_1_SRC) layout THREADS=8 \
	    >$(RELEASE_1_1_DIR)/layout.log 2>&1 \
	    || { tail -20 $(RELEASE_1_1_DIR)/layout.log; echo "release-1.1: the layout failed, see $(RELEASE_1_1_DIR)/layout.log"; exit 1; }
	@test -f $(RELEASE_1_1_LAYOUT)/final.def || { echo "release-1.1: no $(RELEASE_1_1_LAYOUT)/final.def"; exit 1; }
	@sum=$$(sha256sum <$(RELEASE_1_1_LAYOUT)/final.def | cut -d' ' -f1); \
	if [ "$$sum" != "$(RELEASE_1_1_DEF_SHA256)" ]; then \
	    echo "release-1.1: FAIL $(RELEASE_1_1_LAYOUT)/final.def has sha256 $$sum, release 1.1's is $(RELEASE_1_1_DEF_SHA256)"; exit 1; \
	fi; \
	echo "release-1.1: $(RELEASE_1_1_LAYOUT)/final.def equals release 1.1's (sha256 $$(echo $$sum | cut -c1-16))"
