# ----------------------------------------------------------------------
# layout.mk
# Place-and-route program for the layout stages
# ----------------------------------------------------------------------

# laypnr runs the stock flow in place of openroad, with the same commands
# and variables. Its .odb files cannot be read by openroad, so pictures and
# checks in openroad read DEF.
export OPENROAD_EXE = /usr/local/bin/laypnr
