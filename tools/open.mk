# Open tools: the GDS merge by KLayout and pictures by OpenROAD. Kept apart from tools.mk, which synthesis
# depends on.

# $(call run_gds,DEF,GDS,LEFS,CELL_GDS,EMPTY_CELLS,LOG)
run_gds = klayout -zz -r flow/common/gds.py -rd source=$(1) -rd out=$(2) -rd lyt=$(KLAYOUT_TECH) -rd lefs='$(3)' \
	-rd gds='$(4)' -rd empty='$(5)' > $(6) 2>&1 || { tail -20 $(6); false; }

# $(call run_picture,SCRIPT,LOG,SETTINGS), without a display
run_picture = env $(3) QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp openroad -no_init -no_splash -exit $(1) > $(2) 2>&1 \
	|| { tail -20 $(2); false; }
