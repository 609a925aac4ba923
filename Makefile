# Block settings come before the flow rules, which are made for every block in LAYOUT_BLOCKS.
include tools/tools.mk
include flow/scg_sector/config.mk
include flow/common/flow.mk

.DEFAULT_GOAL := place
.PHONY: synth place ci picture

synth: synth-scg_sector
place: place-scg_sector
ci: ci-scg_sector
picture: picture-scg_sector
