table,class,chains,buffers,endpoints,worst_slack_ps,lack_ps
buffers,fakeram7_64x256 write data,432,1001,436,,
buffers,fakeregfile_128x64 write data,76,76,76,,
buffers,fakeram7_64x256 address,20,53,20,,
buffers,from input ports on axi_clk,19,24,20,,
buffers,scan shift (SI),18,19,18,,
buffers,fakeregfile_128x64 read address,14,20,14,,
buffers,rest: SDFH/D in g_polarization[*].u_loader,2,2,14,,
buffers,rest: SDFH/D in g_polarization[*].u_search,9,9,9,,
buffers,fakeregfile_128x64 enables,4,8,4,,
buffers,fakeram7_64x256 enables,3,6,3,,
buffers,rest: SDFH/D in u_control.g_lane[*],3,3,3,,
buffers,axi_clk/core_clk boundary,1,2,1,,
buffers,fakeram7_128x64 address,1,2,1,,
