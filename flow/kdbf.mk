# the top's flow, stage by stage in build/kdbf
KDBF = $(MAKE) --no-print-directory -f flow/kdbf/stages.mk

.PHONY: kdbf kdbf-%
kdbf: kdbf-place

kdbf-%:
	$(KDBF) $*

# the ECO of release 1.3 on the routed 1.2 top, in build/kdbf_eco, with the patched copy of the RTL
KDBF_ECO = $(KDBF) ECO=1

.PHONY: kdbf-eco-%
kdbf-eco-%: eco-source
	$(KDBF_ECO) $*
