# Block settings come before the flow rules, which are made for every block in LAYOUT_BLOCKS.
include tools/tools.mk
include flow/scg_sector/config.mk
include flow/common/flow.mk flow/scg_sector/eco.mk
include tools/chip.mk flow/mariner_scg/chip.mk flow/mariner_scg/eco.mk flow/mariner_scg/eco2.mk flow/mariner_scg/eco3.mk
include scripts/checks.mk
include scripts/flat.mk
include scripts/signoff.mk
include scripts/handoff.mk
include scripts/ci.mk

.DEFAULT_GOAL := place
.PHONY: synth place ci picture cts route final views timing

synth: synth-scg_sector
place: place-scg_sector
ci: ci-scg_sector
picture: picture-scg_sector
cts: cts-scg_sector
route: route-scg_sector
final: final-scg_sector
views: views-scg_sector
timing: timing-scg_sector
