run,date,level,stage reached,WNS ns,TNS ns,hold WNS ns,overflow,DRC count,area um2,cells,commit,note
sector-synth-engines,2026-12-20,scg_sector,synthesis,,,,,,376089,26158,0d3af6f,ENGINES=4 chosen; 3 gives 20280 cells but a 13-edge six-candidate release; 5 gives 30531 and 6 gives 35695
sector-place,2026-12-20,scg_sector,placement and repair,0.034,0.000,,,,452372,29230,d33f0ad,ideal clocks at the slow corner; worst path is the core_rst_n recovery check at the east edge
sector-scan-chains,2026-12-20,scg_sector,placement and repair,-1.908,-5.686,,,,453195,29335,f02f38c,three chains of 1175 flops; only the lockup latch to scan_out paths miss
sector-cts-sram-branch,2026-12-20,scg_sector,clock tree,-1.754,-5.2,0.103,,,,,uncommitted,SRAM clock pins on a buffer of their own at a far parent net; SRAM pins 0.74 ns against registers up to 2.02 ns (derated)
sector-cts,2026-12-20,scg_sector,clock tree,-1.770,-5.277,0.101,,,463596,29896,f02f38c,SRAM pins on register leaves; slow insertion 1.576 to 1.693 ns and skew 0.117 ns over registers and SRAM pins
sector-route,2026-12-20,scg_sector,filled and streamed,-1.686,-4.985,0.094,0,0,467012,30179,f02f38c,extracted slow and fast corners; all misses are the three scan_out paths; utilization 50.9%
sector-signoff-quick,2026-12-20,scg_sector,sign-off slack and electrical,-5.714,,0.077,0,0,467012,30179,f02f38c,electrical passes; slack fails only on scan_out in all modes (shift -5.714 ns)
