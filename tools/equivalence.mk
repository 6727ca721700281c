# EQUIVALENCE
EQUIV_TOOL = eqcheck
REFERENCE_TOOL = gatesyn
EQUIV_THREADS = 4
EQUIV_BUDGET_S = 1800

comma := ,
empty :=
space := $(empty) $(empty)
quoted_list = $(subst $(space),$(comma)$(space),$(foreach item,$(1),'$(item)'))

# Proves a netlist equal to the RTL. Arguments: work folder, top, sources,
# netlist, Liberty files, clocks, held inputs (NAME: VALUE), outputs that the
# layout added, synthesis stages, black boxes. The checker refuses a path
# through a symbolic link and inputs in its own folder, so it runs in the real
# folder with its inputs one folder below. Only exit 0 is a proof.
define run_equivalence
rm -rf $(1)
mkdir -p $(1)/inputs
$(REFERENCE_TOOL) ref --top $(2) $(addprefix --lib ,$(5)) $(addprefix --blackbox ,$(10)) \
  $(addprefix --remove-port ,$(8)) --findings $(1)/inputs/findings.txt -o $(1)/inputs/reference.v $(3) \
  > $(1)/reference.log 2>&1 || (tail -20 $(1)/reference.log; exit 1)
tclsh scripts/remove_ports.tcl $(4) $(1)/inputs/netlist.v $(8)
cp -r $(9) $(1)/inputs/stages
sed -e "s|@TOP@|$(2)|" -e "s|@LIBRARIES@|$(call quoted_list,$(realpath $(5)))|" \
  -e "s|@CLOCKS@|$(call quoted_list,$(6))|" -e "s|@CONTROL_RULE@|$(if $(word 2,$(6)),off,on)|" \
  -e "s|@CONSTANTS@|$(7)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" \
  tools/equivalence.yaml > $(1)/job.yaml
cd "$$(realpath $(1))" && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
  { grep -h "Verdict" run.log || tail -20 run.log; } | cut -c1-400; \
  echo "equivalence: $(2), $(notdir $(4)), exit $$status"; exit $$status
endef
