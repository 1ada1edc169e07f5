# the top's flow, stage by stage in build/kdbf, and its ECO in build/kdbf_eco
KDBF = $(MAKE) --no-print-directory -f flow/kdbf/stages.mk

.PHONY: kdbf kdbf-% kdbf-eco-%
kdbf: kdbf-place

kdbf-eco-%:
	$(KDBF) final
	$(KDBF) ECO=1 $*

kdbf-%:
	$(KDBF) $*
