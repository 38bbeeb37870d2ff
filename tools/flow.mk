# SYNTHESIS
# $(call synthesize,LEVEL,OUT_DIR,SDC,SOURCES,BLACKBOXES,LOG)
synthesize = MACROS='$(MACROS)' BLACKBOXES='$(5)' gatesyn tools/synth.tcl $(1) $(2) $(3) $(4) > $(6) 2>&1

# LAYOUT
# $(call place_and_route,SCRIPT,LOG): the script reads its level and input
# from the environment.
place_and_route = LAYOUT_HOOKS=tools/layout_hooks.tcl laypnr -exit $(1) > $(2) 2>&1
LAYOUT_HOOKS    = tools/layout_hooks.tcl

SYNTH_VERSION = gatesyn --version
PNR_VERSION   = laypnr -version
