# the top's flow, stage by stage in build/kdbf
KDBF = $(MAKE) --no-print-directory -f flow/kdbf/stages.mk

.PHONY: kdbf kdbf-%
kdbf: kdbf-place

kdbf-%:
	$(KDBF) $*
