# revision 2 of the APB slave, as a metal-only change on release 1.1's routed cluster

ECO_WORK ?= build/eco
ECO_SOURCE = $(ECO_WORK)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_COPIED = rtl tb designs constraints model

.PHONY: eco-source

eco-source: $(ECO_SOURCE)/applied.txt

# a copy of the sources with the revision-2 patches applied; the frozen files stay as they are
$(ECO_SOURCE)/applied.txt: $(ECO_PATCHES) $(RTL_SOURCES) $(wildcard tb/*.sv) designs/pec_cluster.json \
    $(wildcard constraints/*.sdc) $(wildcard model/*.py)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || exit 1; \
	  echo $$patch >> $@.part; \
	done
	mv $@.part $@
