# Buffers from timing-driven placement and repair join VDD and VSS by the rules that the power grid stored.
global_connect
