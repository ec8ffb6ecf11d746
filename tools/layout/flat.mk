# Router command for flat timing

FLAT_TCL = $(LAYPNR) -exit -no_init -no_splash -threads $(FLAT_THREADS)
