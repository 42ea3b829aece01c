# First-peak mode, release 1.1, as a functional ECO on release 1.0

FIRST_PEAK_DIR := eco/first_peak
FIRST_PEAK_COPY := build/first_peak
FIRST_PEAK_PATCHES := $(sort $(wildcard $(FIRST_PEAK_DIR)/*.patch))
FIRST_PEAK_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/cells/*.v model/*.py tests/cases/* tests/reset_x/*.sv \
	tests/scan_shift/*.sv constraints/*.sdc))

.PHONY: first-peak-copy

first-peak-copy: $(FIRST_PEAK_COPY)/patched

# Copy the release 1.0 sources and apply the patches of the change to the copy
$(FIRST_PEAK_COPY)/patched: $(FIRST_PEAK_PATCHES) $(FIRST_PEAK_SOURCES)
	rm -rf $(FIRST_PEAK_COPY)/rtl $(FIRST_PEAK_COPY)/tb $(FIRST_PEAK_COPY)/model $(FIRST_PEAK_COPY)/tests \
		$(FIRST_PEAK_COPY)/constraints $@
	mkdir -p $(FIRST_PEAK_COPY)
	cp -r rtl tb model tests constraints $(FIRST_PEAK_COPY)/
	@for patch in $(FIRST_PEAK_PATCHES); do \
	  echo "Applying $$patch"; \
	  patch -d $(FIRST_PEAK_COPY) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@
