# HAND-OFF
# Collects each level's views for the top-level owner into HANDOFF_DIR, with a
# MANIFEST. Nothing is built here: every file must already stand in the build
# folder, and a missing one, a missing sign-off report or a file that differs
# from the one sign-off judged fails the target after the rest is collected.
HANDOFF_DIR    ?= build/handoff
HANDOFF_BUILD  ?= build
HANDOFF_STAGE  ?= 6_final
HANDOFF_LEVELS ?= $(if $(filter both,$(LEVEL)),cvo_slice cvo_top,$(LEVEL))

ifneq ($(and $(filter handoff,$(MAKECMDGOALS)),$(filter-out cvo_slice cvo_top,$(HANDOFF_LEVELS))),)
$(error handoff: LEVEL must be cvo_slice, cvo_top or both)
endif

HANDOFF_SLICE_ABSTRACT = LEF and Liberty ($(VIEW_CORNERS)) of the slice, written from $(HANDOFF_STAGE)
HANDOFF_TOP_ABSTRACT   = none, since flow/abstract.tcl writes views of cvo_slice only

# One level: $(call handoff_level,LEVEL)
# Sets status=1 in the calling shell for every problem. Files are looked up in
# sign-off's report by their path under build/, whatever HANDOFF_BUILD is.
define handoff_level
level=$(1); \
source=$(HANDOFF_BUILD)/$(1); \
out=$(HANDOFF_DIR)/$(1); \
signoff_report=$(HANDOFF_BUILD)/signoff/$(1)/report.json; \
rm -rf $$out; \
mkdir -p $$out/gds $$out/netlist $$out/abstract $$out/constraints $$out/reports; \
listing=$$out/.listing; : > $$listing; \
fail() { echo "handoff $$level: $$1"; echo "problem: $$1" >> $$listing; status=1; }; \
judged() { \
  if [ -f "$$signoff_report" ]; then jq -r --arg key "$$1" '.inputs[$$key] // ""' $$signoff_report; fi; \
}; \
take() { \
  folder=$$1; file=$$2; key=$${3:-$$2}; \
  if [ ! -f "$$file" ]; then fail "missing $$file"; return; fi; \
  cp -pL $$file $$out/$$folder/; \
  expected=$$(judged $$key); \
  if [ -z "$$expected" ]; then mark=-; \
  elif [ "$$(sha256sum < $$file | cut -c1-64)" = "$$expected" ]; then mark=judged; \
  else mark=changed; fail "$$file differs from the file that sign-off judged"; fi; \
  echo "$$folder/$$(basename $$file) $$mark" >> $$listing; \
}; \
\
take gds $$source/$(HANDOFF_STAGE).gds build/$(1)/$(HANDOFF_STAGE).gds; \
take netlist $$source/$(HANDOFF_STAGE).v build/$(1)/$(HANDOFF_STAGE).v; \
take netlist $$source/$(HANDOFF_STAGE).spef build/$(1)/$(HANDOFF_STAGE).spef; \
take netlist $$source/1_synth.v build/$(1)/1_synth.v; \
take constraints constraints/$(1).func.sdc; \
take constraints constraints/$(1).shift.sdc; \
take reports signoff/pending; \
\
database=$$source/$(HANDOFF_STAGE).odb; \
expected=$$(judged build/$(1)/$(HANDOFF_STAGE).odb); \
if [ ! -f "$$database" ]; then fail "missing $$database"; \
elif [ -n "$$expected" ] && [ "$$(sha256sum < $$database | cut -c1-64)" != "$$expected" ]; then \
  fail "$$database differs from the database that sign-off judged"; fi; \
\
$(if $(filter cvo_slice,$(1)), \
  take abstract $$source/cvo_slice.lef build/cvo_slice/cvo_slice.lef; \
  for corner in $(VIEW_CORNERS); do \
    take abstract $$source/cvo_slice_$$corner.lib build/cvo_slice/cvo_slice_$$corner.lib; \
  done; \
  if [ -f $$database ] && [ -f $$source/abstract.md5 ]; then \
    stamp=$$({ printf '%s  %s\n' "$$(md5sum < $$database | cut -c1-32)" build/cvo_slice/$(HANDOFF_STAGE).odb; \
               md5sum flow/abstract.tcl constraints/cvo_slice.func.sdc; \
               printf '%s\n' 'source=$(HANDOFF_STAGE)'; } | md5sum); \
    [ "$$stamp" = "$$(cat $$source/abstract.md5)" ] \
      || fail "the abstract views were not written from $$database by the present flow/abstract.tcl"; \
  else fail "missing $$source/abstract.md5"; fi; \
  abstract_note="$(HANDOFF_SLICE_ABSTRACT)";, \
  rmdir $$out/abstract; \
  abstract_note="$(HANDOFF_TOP_ABSTRACT)";) \
\
compliance=$$source/reports/compliance_$(HANDOFF_STAGE).txt; \
take reports $$compliance build/$(1)/reports/compliance_$(HANDOFF_STAGE).txt; \
if [ -f $$compliance ] && ! grep -q '^compliance of ' $$compliance; then \
  fail "$$compliance has no summary, so its run did not finish"; fi; \
\
if [ -f "$$signoff_report" ]; then \
  verdict="SIGNOFF $$(jq -r .verdict $$signoff_report)"; \
  cp -p $$signoff_report $$out/reports/signoff_report.json; \
  { echo "$$verdict"; \
    jq -r '.checks | to_entries[] | "\(.key) \(.value.status)" + ([.value.items[] | select(.status != "pass") | .name] | if length > 0 then ": " + join(", ") else "" end)' $$signoff_report; \
    jq -r 'if (.not_run | length) > 0 then "not run: " + (.not_run | join(", ")) else empty end' $$signoff_report; \
  } > $$out/reports/signoff_summary.txt; \
  echo "reports/signoff_report.json -" >> $$listing; \
  echo "reports/signoff_summary.txt -" >> $$listing; \
  verdict_date=$$(date -u -r $$signoff_report '+%Y-%m-%d %H:%M UTC'); \
else \
  verdict="no sign-off report"; verdict_date=""; \
  fail "missing $$signoff_report, the sign-off summary of $(1)"; \
fi; \
\
commit=$$(git rev-parse HEAD); \
if GIT_OPTIONAL_LOCKS=0 git diff --quiet HEAD --; then tree=clean; \
else tree="dirty, $$(GIT_OPTIONAL_LOCKS=0 git diff --name-only HEAD -- | wc -l) tracked files differ from the commit"; fi; \
{ echo "Generated by make handoff (scripts/handoff.mk)"; \
  echo "level       $(1)"; \
  echo "stage       $(HANDOFF_STAGE) from $$source"; \
  echo "commit      $$commit ($$tree)"; \
  echo "signoff     $$verdict ($$signoff_report$${verdict_date:+, written $$verdict_date})"; \
  echo "abstract    $$abstract_note"; \
  if [ -f $$compliance ]; then sed -n 's/^  /compliance  /p' $$compliance; fi; \
  echo; \
  printf '%-32s  %10s  %-7s  %s\n' md5 bytes signoff file; \
  while read -r file mark; do \
    [ "$$file" = problem: ] && continue; \
    printf '%-32s  %10s  %-7s  %s\n' "$$(md5sum < $$out/$$file | cut -c1-32)" "$$(stat -c %s $$out/$$file)" $$mark $$file; \
  done < $$listing; \
  if grep -q '^problem: ' $$listing; then echo; sed -n 's/^problem: /problem     /p' $$listing; fi; \
} > $$out/MANIFEST; \
rm -f $$listing; \
echo "handoff $$level: $$out ($$verdict)";
endef

.PHONY: handoff
handoff:
	@status=0; \
	$(foreach level,$(HANDOFF_LEVELS),$(call handoff_level,$(level))) \
	exit $$status
