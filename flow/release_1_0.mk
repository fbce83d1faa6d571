# Release 1.0, rebuilt from its own commit into the build folder
#
# Its final layout is the start of sign-off's [frozen] check, which holds a
# later release to release 1.0's ports, pins, pin order and outline. The
# commit's files are taken from git, laid out by that commit's own Makefile
# and flow at its own thread count, and left in build/release_1.0/src, whose
# build folder is build/release_1.0/build. Release 1.0 takes about 20 minutes
# from synthesis to GDS at 8 threads.

RELEASE_1_0_COMMIT := 3909c37776d2abc25b209ba22df06bd751383af6
RELEASE_1_0_THREADS := 8
RELEASE_1_0_DIR := build/release_1.0
RELEASE_1_0_SRC := $(RELEASE_1_0_DIR)/src
RELEASE_1_0_LAYOUT := $(RELEASE_1_0_DIR)/build/layout

# Take the commit's files, once for each commit
$(RELEASE_1_0_DIR)/commit: FORCE
	@mkdir -p $(@D)
	@if [ "$$(cat $@ 2>/dev/null)" != "$(RELEASE_1_0_COMMIT)" ]; then \
	    git cat-file -e $(RELEASE_1_0_COMMIT)^{commit} 2>/dev/null \
	        || { echo "release-1.0: commit $(RELEASE_1_0_COMMIT) is not in this clone (a shallow clone lacks it)"; exit 1; }; \
	    rm -rf $(RELEASE_1_0_SRC) $(RELEASE_1_0_DIR)/build; \
	    mkdir -p $(RELEASE_1_0_SRC) $(RELEASE_1_0_DIR)/build; \
	    git archive $(RELEASE_1_0_COMMIT) | tar -x -C $(RELEASE_1_0_SRC); \
	    ln -s ../build $(RELEASE_1_0_SRC)/build; \
	    echo $(RELEASE_1_0_COMMIT) >$@; \
	    echo "release-1.0: took the files of commit $(RELEASE_1_0_COMMIT)"; \
	fi

# Lay it out with its own Makefile; its stages are redone only when their inputs change
.PHONY: release-1.0
release-1.0: $(RELEASE_1_0_DIR)/commit
	@echo "release-1.0: laying out commit $(RELEASE_1_0_COMMIT) at $(RELEASE_1_0_THREADS) threads in $(RELEASE_1_0_DIR)"
	@MAKEFLAGS= $(MAKE) --no-print-directory -C $(RELEASE_1_0_SRC) layout THREADS=$(RELEASE_1_0_THREADS) \
	    >$(RELEASE_1_0_DIR)/layout.log 2>&1 \
	    || { tail -20 $(RELEASE_1_0_DIR)/layout.log; echo "release-1.0: the layout failed, see $(RELEASE_1_0_DIR)/layout.log"; exit 1; }
	@test -f $(RELEASE_1_0_LAYOUT)/final.def || { echo "release-1.0: no $(RELEASE_1_0_LAYOUT)/final.def"; exit 1; }
	@echo "release-1.0: $(RELEASE_1_0_LAYOUT)/final.def sha256 $$(sha256sum <$(RELEASE_1_0_LAYOUT)/final.def | cut -c1-16)"
