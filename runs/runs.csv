run,date,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,note
snare_channel_sram_clock,2026-12-21,snare_channel,cts,0.904,0.000,0.100,,,602192,SRAM clock aim 0.40 without limit: L0 pins 0.53 ns early
snare_channel_grt_channels,2026-12-21,snare_channel,grt,0.774,0.000,0.100,2907,,605850,channels 64/48 um: overflow at the L1 channel mouths
snare_channel_grt_channels,2026-12-21,snare_channel,grt,0.618,0.000,0.102,3720,,605269,channels 80/80 um: placer filled them; taken back
snare_channel_grt_channels,2026-12-21,snare_channel,grt,0.585,0.000,0.100,46,,610125,soft blockage over the channels; SRAM feed from far taps
snare_channel_sram_clock,2026-12-21,snare_channel,grt,0.166,0.000,0.100,53,,608693,two-buffer SRAM feed by estimate: advance 0.24 to 0.27 ns
snare_channel_sram_clock,2026-12-21,snare_channel,final,0.113,0.000,0.068,37,0,608105,measured SRAM feed: advance 0.33 to 0.34 ns; extracted setup 0.24 ns below global route
snare_channel_route,2026-12-21,snare_channel,final,0.514,0.000,0.058,28,0,608824,setup margin 0.3 ns; sign-off setup 0.255 ns and scan_in[6:7] without port buffer
snare_channel_route,2026-12-21,snare_channel,final,0.167,0.000,0.046,,0,608982,own buffer on every scan input; slow edges on long nets
snare_channel_route,2026-12-21,snare_channel,final,0.442,0.000,0.095,30,0,624489,repair slew limit 0.6 ns; sign-off slack and electrical pass (setup 0.356 ns hold 0.091 ns)
