# Release 1.2, rebuilt from its own commit into the build folder
#
# Its final layout is the start of sign-off's [frozen] check, which holds
# release 2.0 to release 1.2's ports, pins, pin order and outline. Release 1.2
# is a metal-only ECO on release 1.1, so its own Makefile rebuilds release 1.1
# from that commit inside its build folder and then makes the ECO. The files
# of the commit are taken from git into build/release_1.2/src, whose build
# folder is build/release_1.2/build. The rebuilt final DEF must equal release
# 1.2's, byte for byte. Release 1.2 takes about 12 minutes at 8 threads.

RELEASE_1_2_COMMIT := 3d86ba8b1417afd99588898620dd3d117ea66932
RELEASE_1_2_DEF_SHA256 := b7cefdd9fc4bbdb49ce6ce6033e56f03cb31941facbb03824b63070e9ad01181
RELEASE_1_2_DIR := build/release_1.2
RELEASE_1_2_SRC := $(RELEASE_1_2_DIR)/src
RELEASE_1_2_LAYOUT := $(RELEASE_1_2_DIR)/build/layout

# Take the commit's files, once for each commit
$(RELEASE_1_2_DIR)/commit: FORCE
	@mkdir -p $(@D)
	@if [ "$$(cat $@ 2>/dev/null)" != "$(RELEASE_1_2_COMMIT)" ]; then \
	    git cat-file -e $(RELEASE_1_2_COMMIT)^{commit} 2>/dev/null \
	        || { echo "release-1.2: commit $(RELEASE_1_2_COMMIT) is not in this clone (a shallow clone lacks it)"; exit 1; }; \
	    rm -rf $(RELEASE_1_2_SRC) $(RELEASE_1_2_DIR)/build; \
	    mkdir -p $(RELEASE_1_2_SRC) $(RELEASE_1_2_DIR)/build; \
	    git archive $(RELEASE_1_2_COMMIT) | tar -x -C $(RELEASE_1_2_SRC); \
	    ln -s ../build $(RELEASE_1_2_SRC)/build; \
	    echo $(RELEASE_1_2_COMMIT) >$@; \
	    echo "release-1.2: took the files of commit $(RELEASE_1_2_COMMIT)"; \
	fi

# Lay it out with its own Makefile and compare the final DEF with release 1.2's
# Its own Makefile takes release 1.1's commit from this clone's history, as git
# archive leaves no repository in the source folder.
.PHONY: release-1.2
release-1.2: $(RELEASE_1_2_DIR)/commit
	@echo "release-1.2: laying out commit $(RELEASE_1_2_COMMIT) in $(RELEASE_1_2_DIR)"
	@MAKEFLAGS= GIT_DIR=$(abspath $(shell git rev-parse --git-dir)) $(MAKE) --no-print-directory -C $(RELEASE_1_2_SRC) kit layout THREADS=8 \
	    >$(RELEASE_1_2_DIR)/layout.log 2>&1 \
	    || { tail -20 $(RELEASE_1_2_DIR)/layout.log; echo "release-1.2: the layout failed, see $(RELEASE_1_2_DIR)/layout.log"; exit 1; }
	@test -f $(RELEASE_1_2_LAYOUT)/final.def || { echo "release-1.2: no $(RELEASE_1_2_LAYOUT)/final.def"; exit 1; }
	@sum=$$(sha256sum <$(RELEASE_1_2_LAYOUT)/final.def | cut -d' ' -f1); \
	if [ "$$sum" != "$(RELEASE_1_2_DEF_SHA256)" ]; then \
	    echo "release-1.2: FAIL $(RELEASE_1_2_LAYOUT)/final.def has sha256 $$sum, release 1.2's is $(RELEASE_1_2_DEF_SHA256)"; exit 1; \
	fi; \
	echo "release-1.2: $(RELEASE_1_2_LAYOUT)/final.def equals release 1.2's (sha256 $$(echo $$sum | cut -c1-16))"
