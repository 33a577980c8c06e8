# ------------------------------------------------------------------------------
# two_clocks.lpf
# Pins and clocks of hold_fail and hold_blind, LFE5U-85F CABGA381
# ------------------------------------------------------------------------------

# ==============================================================================
# clk, 100 MHz on the upper-right PLL input ball, bank 1
# ==============================================================================
FREQUENCY PORT "clk" 100 MHZ;

LOCATE COMP "clk" SITE "A19";
IOBUF  PORT "clk" IO_TYPE=LVCMOS33;

# ==============================================================================
# clk_late, clk through fabric clock buffers
# ==============================================================================
FREQUENCY NET "clk_late" 100 MHZ;

# ==============================================================================
# Data, bank 1
# ==============================================================================
LOCATE COMP "din"    SITE "A16";
LOCATE COMP "dout"   SITE "B16";
LOCATE COMP "tap[0]" SITE "A15";
LOCATE COMP "tap[1]" SITE "B15";
LOCATE COMP "tap[2]" SITE "C15";
LOCATE COMP "tap[3]" SITE "D15";

IOBUF  PORT "din"    IO_TYPE=LVCMOS33;
IOBUF  PORT "dout"   IO_TYPE=LVCMOS33;
IOBUF  PORT "tap[0]" IO_TYPE=LVCMOS33;
IOBUF  PORT "tap[1]" IO_TYPE=LVCMOS33;
IOBUF  PORT "tap[2]" IO_TYPE=LVCMOS33;
IOBUF  PORT "tap[3]" IO_TYPE=LVCMOS33;
