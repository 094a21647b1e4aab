# ----------------------------------------------------------------------
# source.mk
# Patched copy of the frozen release 1.0 sources
# ----------------------------------------------------------------------

SOURCE_DIR     = build/source
SOURCE_PATCHES = eco/eco1-rtl.patch eco/eco1-tb.patch eco/release12-rtl.patch $(wildcard eco/release12-tb.patch)
DESIGN_JSON    = $(SOURCE_DIR)/design.json

# Bench runs that the patched bench adds to those of design.json
SOURCE_TESTS   =

.PHONY: source

# rtl/ and tb/ stay as release 1.0 froze them. The flow, the bench and
# sign-off read the copy under build/, with the patches applied in order.
# Only files whose content changed are replaced, one at a time, so that a
# stage that reads the copy while another target renews it is undisturbed.
source:
	@new=$(SOURCE_DIR).new.$$$$; \
	rm -rf $$new && mkdir -p $$new $(SOURCE_DIR) && cp -r rtl tb $$new/ || exit 1; \
	for patch in $(SOURCE_PATCHES); do \
	  patch -s -p1 -d $$new < $$patch || { echo "source: $$patch does not apply"; rm -rf $$new; exit 1; }; \
	done; \
	$(PYTHON) eco/design_json.py design.json $(SOURCE_DIR) $(SOURCE_TESTS) > $$new/design.json || exit 1; \
	changed=$$(rsync -r --checksum --delete --itemize-changes $$new/ $(SOURCE_DIR)/) || exit 1; \
	rm -rf $$new; \
	if [ -n "$$changed" ]; then echo "source: $(SOURCE_PATCHES) applied in $(SOURCE_DIR)"; \
	else echo "source: $(SOURCE_DIR) is current"; fi
