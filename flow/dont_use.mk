# ----------------------------------------------------------------------
# dont_use.mk    Cells kept out of synthesis and repair
# ----------------------------------------------------------------------

# Yosys maps every flop to DFFHQx4, which has no scan twin. The platform
# overwrites a dont-use list given in the design's configuration, so the
# list goes on make's command line. The stock list bars every scan flop;
# only the falling-edge SDFL cells are barred here, so that repair can
# size the swapped SDFH flops.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*

# From the clock tree on, hold repair may use the HB delay cells, which
# the stock pattern *xp* also bars. One HB cell stands for two or three
# buffers ahead of an SRAM input, whose hold time is 50 ps at every corner.
BACKEND_DONT_USE := *x1p*_ASAP7* A*xp*_ASAP7* HA*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* \
                    N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* SDFL* ICG* DFFHQx4*
