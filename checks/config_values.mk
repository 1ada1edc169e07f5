include $(CONFIG)

.PHONY: values
values:
	@$(foreach name,$(NAMES),printf '%s=%s\n' '$(name)' '$(strip $($(name)))';)
