# HAND-OFF
# Collects each level's views for the top-level owner into HANDOFF_DIR, with a
# MANIFEST. The layout is not built here: every file must already stand in the
# build folder, and a missing one, a missing sign-off report or a file that
# differs from the one sign-off judged fails the target after the rest is
# collected. Only the supply-pin netlist, the resolved SDC and the timing of
# the handed-off files are written here (below).
HANDOFF_DIR    ?= build/handoff
HANDOFF_BUILD  ?= build
HANDOFF_STAGE  ?= 6_final
HANDOFF_LEVELS ?= $(if $(filter both,$(LEVEL)),cvo_slice cvo_top,$(LEVEL))

ifneq ($(and $(filter handoff,$(MAKECMDGOALS)),$(filter-out cvo_slice cvo_top,$(HANDOFF_LEVELS))),)
$(error handoff: LEVEL must be cvo_slice, cvo_top or both)
endif

HANDOFF_SLICE_ABSTRACT = LEF and Liberty ($(VIEW_CORNERS)) of the slice, written from $(HANDOFF_STAGE)
HANDOFF_TOP_ABSTRACT   = LEF and Liberty ($(VIEW_CORNERS)) of the top, written by make handoff from $(HANDOFF_STAGE) and sign-off's extraction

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
               md5sum flow/abstract.tcl $(SET_RC_TCL) constraints/cvo_slice.func.sdc; \
               printf '%s\n' 'source=$(HANDOFF_STAGE)'; } | md5sum); \
    [ "$$stamp" = "$$(cat $$source/abstract.md5)" ] \
      || fail "the abstract views were not written from $$database by the present flow/abstract.tcl"; \
  else fail "missing $$source/abstract.md5"; fi; \
  abstract_note="$(HANDOFF_SLICE_ABSTRACT)";, \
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

# PARASITICS, SUPPLY-PIN NETLIST, RESOLVED SDC AND TIMING OF THE HANDED-OFF FILES
# Sign-off's own extraction of each corner is handed off as SPEF. The SDC of
# each mode is written resolved at each corner (the port budgets on the
# register that the built tree puts nearest the mean arrival), so that the
# integrator reads it without the project's scripts. Each level is then timed
# from the handed-off netlist, SPEF, resolved SDC and Liberty alone, one
# OpenSTA session a corner and mode, and the worst slacks are printed beside
# sign-off's. The top reads the slice's timing view of the corner.
HANDOFF_STA      = timeout 1h sta -no_init -no_splash -threads 2 -exit
HANDOFF_LIBS_SS  = $(SLOW_LIBS) $(SRAM_LIB)
HANDOFF_LIBS_FF  = $(FAST_LIBS) $(SRAM_LIB)
HANDOFF_VIEW_SS := slow
HANDOFF_VIEW_FF := fast
HANDOFF_VIEW_LIBS_slow    = $(SLOW_LIBS) $(SRAM_LIB)
HANDOFF_VIEW_LIBS_typical = $(TYPICAL_LIBS) $(SRAM_LIB)
HANDOFF_VIEW_LIBS_fast    = $(FAST_LIBS) $(SRAM_LIB)
HANDOFF_EXTRACTION_slow    := SS
HANDOFF_EXTRACTION_typical := TT
HANDOFF_EXTRACTION_fast    := FF
HANDOFF_OPENROAD = timeout 2h openroad -no_init -exit -threads 2

# The top's views: $(call handoff_top_views)
define handoff_top_views
odb=$(HANDOFF_BUILD)/cvo_top/$(HANDOFF_STAGE).odb; \
HANDOFF_VIEW=lef HANDOFF_VIEW_OUT=$$out/abstract/cvo_top.lef HANDOFF_ODB=$$odb \
  $(HANDOFF_OPENROAD) scripts/handoff_views.tcl > $$out/timing/view_lef.log 2>&1 \
  || { echo "handoff cvo_top: the LEF abstract failed, see $$out/timing/view_lef.log"; status=1; }; \
$(foreach corner,$(VIEW_CORNERS), \
HANDOFF_VIEW=$(corner) HANDOFF_VIEW_OUT=$$out/abstract/cvo_top_$(corner).lib HANDOFF_ODB=$$odb HANDOFF_LEVEL=cvo_top \
  HANDOFF_VIEW_LIBS="$(HANDOFF_VIEW_LIBS_$(corner)) $(HANDOFF_BUILD)/cvo_slice/cvo_slice_$(corner).lib" \
  HANDOFF_SDC=constraints/cvo_top.func.sdc HANDOFF_SPEF=$$out/parasitics/cvo_top_$(HANDOFF_EXTRACTION_$(corner)).spef \
  $(HANDOFF_OPENROAD) scripts/handoff_views.tcl > $$out/timing/view_$(corner).log 2>&1 \
  || { echo "handoff cvo_top: the $(corner) timing view failed, see $$out/timing/view_$(corner).log"; status=1; };)
endef

#   $(call handoff_timing,LEVEL)
define handoff_timing
out=$(HANDOFF_DIR)/$(1); \
mkdir -p $$out/parasitics $$out/timing; \
for corner in SS FF TT; do \
  spef=$(HANDOFF_BUILD)/signoff/$(1)/parasitics/$$corner.spef; \
  if [ -s $$spef ]; then cp -p $$spef $$out/parasitics/$(1)_$$corner.spef; \
  else echo "handoff $(1): missing $$spef, sign-off's extraction"; status=1; fi; \
done; \
HANDOFF_ODB=$(HANDOFF_BUILD)/$(1)/$(HANDOFF_STAGE).odb HANDOFF_NETLIST_OUT=$$out/netlist/$(1)_pg.v \
  openroad -no_init -exit -threads 1 scripts/handoff_netlist.tcl > $$out/timing/netlist_pg.log 2>&1 \
  || { echo "handoff $(1): the netlist with supply pins failed, see $$out/timing/netlist_pg.log"; status=1; }; \
$(if $(filter cvo_top,$(1)),$(handoff_top_views)) \
: > $$out/timing/summary.txt; : > $$out/timing/ports.txt; \
for corner in SS FF; do \
  case $$corner in SS) libs="$(HANDOFF_LIBS_SS)"; view=$(HANDOFF_VIEW_SS);; FF) libs="$(HANDOFF_LIBS_FF)"; view=$(HANDOFF_VIEW_FF);; esac; \
  $(if $(filter cvo_top,$(1)),libs="$$libs $(HANDOFF_BUILD)/cvo_slice/cvo_slice_$$view.lib";) \
  for mode in func shift; do \
    resolved=$$out/constraints/$(1).$$mode.$$corner.sdc; \
    common="HANDOFF_LEVEL=$(1) HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode HANDOFF_NETLIST=$$out/netlist/$(HANDOFF_STAGE).v HANDOFF_SPEF=$$out/parasitics/$(1)_$$corner.spef"; \
    env $$common HANDOFF_LIBS="$$libs" HANDOFF_STEP=sdc HANDOFF_SDC=constraints/$(1).$$mode.sdc HANDOFF_SDC_OUT=$$resolved \
      $(HANDOFF_STA) scripts/handoff_sta.tcl > $$out/timing/sdc_$${mode}_$$corner.log 2>&1 \
      || { echo "handoff $(1): resolving the $$mode SDC at $$corner failed, see $$out/timing/sdc_$${mode}_$$corner.log"; status=1; continue; }; \
    env $$common HANDOFF_LIBS="$$libs" HANDOFF_STEP=time HANDOFF_SDC=$$resolved \
      $(HANDOFF_STA) scripts/handoff_sta.tcl > $$out/timing/time_$${mode}_$$corner.log 2>&1 \
      || { echo "handoff $(1): timing at $$corner in $$mode failed, see $$out/timing/time_$${mode}_$$corner.log"; status=1; continue; }; \
    line=$$(grep '^handoff timing ' $$out/timing/time_$${mode}_$$corner.log); \
    if [ -z "$$line" ]; then echo "handoff $(1): no result line in $$out/timing/time_$${mode}_$$corner.log"; status=1; continue; fi; \
    echo "$$line" | tee -a $$out/timing/summary.txt; \
    grep '^handoff ports ' $$out/timing/time_$${mode}_$$corner.log >> $$out/timing/ports.txt \
      || { echo "handoff $(1): no port-group lines in $$out/timing/time_$${mode}_$$corner.log"; status=1; }; \
    $(PYTHON) scripts/handoff_slack.py $(HANDOFF_BUILD)/signoff/$(1)/report.json $(1) $$mode $$corner | tee -a $$out/timing/summary.txt; \
    [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
  done; \
done; \
{ echo; echo "written by make handoff from the files above and sign-off's extraction:"; \
  for file in $$(cd $$out && ls parasitics/*.spef netlist/$(1)_pg.v constraints/$(1).*.??.sdc $(if $(filter cvo_top,$(1)),abstract/*) timing/summary.txt timing/ports.txt 2>/dev/null); do \
    printf '%-32s  %10s  %-7s  %s\n' "$$(md5sum < $$out/$$file | cut -c1-32)" "$$(stat -c %s $$out/$$file)" - $$file; \
  done; } >> $$out/MANIFEST;
endef

.PHONY: handoff
handoff:
	@status=0; \
	$(foreach level,$(HANDOFF_LEVELS),$(call handoff_level,$(level)) $(call handoff_timing,$(level))) \
	exit $$status
