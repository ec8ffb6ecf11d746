# Estimates of the routed wires

# Let laypnr's estimates follow the extraction rules that the final report uses, from global
# route on. On the platform's layer values alone the top's clock wires on TopMetal1 and TopMetal2
# read several times their extracted resistance, so the join's registers looked 0.3 ns later than
# they are and hold repair padded their inputs by that much too far. The clock tree is built
# before this, because on the rules the tree builder chose buffers alone and gave the slice 0.8 ns
# more insertion delay.
set_extraction_rules_file $::env(RCX_RULES) -flow
