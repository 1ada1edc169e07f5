# the partition's flow, stage by stage in build/kdbf_part
KDBF_PART = $(MAKE) --no-print-directory -f flow/common/stages.mk CONFIG=flow/kdbf_part/config.mk

.PHONY: kdbf_part kdbf_part-%
kdbf_part: kdbf_part-abstract

kdbf_part-%:
	$(KDBF_PART) $*
