# Place and route runs in laypnr, which takes OpenROAD's command line and Tcl.
PNR = laypnr
PNR_RUN = $(PNR) -threads $(PNR_THREADS) -no_init -no_splash -exit
PNR_HOOKS = tools/pnr_hooks.tcl
