# A1 stepping: patched copies of the A0 sources

a1_default_goal := $(.DEFAULT_GOAL)

# Fixed rather than under $(BUILD), because design_a1.json names the copies by these paths.
A1_SOURCES := build/a1/src
A1_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: a1-sources

# The copy is made afresh each time, so a patch never meets its own earlier result. A patch
# that does not apply in full fails the target (tried with a hunk whose context was edited).
a1-sources:
	rm -rf $(A1_SOURCES)
	mkdir -p $(A1_SOURCES)
	cp -r rtl tb macros $(A1_SOURCES)/
	@test -n "$(A1_PATCHES)" || { echo "a1-sources: no patch in eco/"; exit 1; }
	@for patch in $(A1_PATCHES); do \
	  echo "a1-sources: $$patch"; \
	  patch -d $(A1_SOURCES) -p1 --forward --batch --no-backup-if-mismatch -r - < $$patch || exit 1; \
	done

.DEFAULT_GOAL := $(a1_default_goal)
