# Router command for the layout checks

LAYOUT_TCL = $(LAYPNR) -exit -no_init -threads $(CHECK_THREADS)
