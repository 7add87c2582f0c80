# ============================================================================
# pnr.mk : command lines of the layout stages
# ============================================================================

# Layout stages run in the router through PNR_RUN of tools.mk. Pictures
# come from OpenROAD, which reads the router's DEF but not its database.
PICTURE      := openroad
PICTURE_RUN   = QT_QPA_PLATFORM=offscreen $(PICTURE) -no_splash -exit -threads $(THREADS)

# $(call layout_run,ENVIRONMENT,SCRIPT,LOG)
layout_run = env $(1) $(PNR_RUN) $(2) > $(3) 2>&1 || { tail -n 30 $(3); exit 1; }

# $(call picture_run,ENVIRONMENT,LOG)
picture_run = env $(1) $(PICTURE_RUN) flow/picture.tcl > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }

# The router's own repair of a routed design, which the ECO stage sources
ECO_HOOK := tools/eco_repair.tcl
