# release 1.1, sync alignment of the abutted pair: the 1.0 sources with the change's patches, in a copy under the
# build folder, so that rtl/, tb/ and model/ stay those of release 1.0
.PHONY: sync-align-src
SYNC_ALIGN := build/eco/sync_align
SYNC_ALIGN_SRC := $(SYNC_ALIGN)/src
SYNC_ALIGN_PATCHES := $(sort $(wildcard eco/sync_align/*.patch))

sync-align-src:
	rm -rf $(SYNC_ALIGN_SRC)
	mkdir -p $(SYNC_ALIGN_SRC)
	cp -r rtl tb model tests designs $(SYNC_ALIGN_SRC)/
	for patch in $(SYNC_ALIGN_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch --forward -s -d $(SYNC_ALIGN_SRC) < $$patch || exit 1; \
	done
