# the top's flow, stage by stage in build/kdbf
KDBF = $(MAKE) --no-print-directory -f flow/kdbf/stages.mk

.PHONY: kdbf kdbf-%
kdbf: kdbf-place

# the partition's views are refreshed first: the stages name their copies, which make does not trace back
kdbf-%:
	$(KDBF) views $*
