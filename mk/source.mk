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
# The copy is replaced only when its content changes, so that targets run
# side by side can all depend on it.
source:
	@new=$(SOURCE_DIR).new.$$$$; \
	rm -rf $$new && mkdir -p $$new && cp -r rtl tb $$new/ || exit 1; \
	for patch in $(SOURCE_PATCHES); do \
	  patch -s -p1 -d $$new < $$patch || { echo "source: $$patch does not apply"; rm -rf $$new; exit 1; }; \
	done; \
	$(PYTHON) eco/design_json.py design.json $(SOURCE_DIR) $(SOURCE_TESTS) > $$new/design.json || exit 1; \
	if diff -r -q $$new $(SOURCE_DIR) > /dev/null 2>&1; then \
	  rm -rf $$new; echo "source: $(SOURCE_DIR) is current"; \
	else \
	  rm -rf $(SOURCE_DIR) && mv $$new $(SOURCE_DIR) && echo "source: $(SOURCE_PATCHES) applied in $(SOURCE_DIR)"; \
	fi
