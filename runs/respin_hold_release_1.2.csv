table,class,chains,buffers,endpoints,worst_slack_ps,lack_ps
buffers,fakeregfile_128x64 write data,155,155,155,,
buffers,scan shift (SI),67,112,67,,
buffers,fakeram_256x64 write data,16,30,51,,
buffers,from input ports on axi_clk,34,38,34,,
buffers,fakeram7_128x64 write data,26,52,26,,
buffers,fakeregfile_128x64 read address,17,23,22,,
buffers,rest: SDFH/D in g_polarization[*].u_loader,2,3,15,,
buffers,rest: SDFH/D in u_control.g_lane[*],11,33,11,,
buffers,rest: SDFH/D in g_polarization[*].u_search,5,5,5,,
buffers,fakeregfile_128x64 enables,4,8,4,,
buffers,fakeram7_64x256 address,2,4,2,,
buffers,fakeram7_64x256 enables,2,4,2,,
buffers,fakeram7_64x256 write data,2,6,2,,
buffers,rest: SDFH/D in g_polarization[*].u_engine,2,2,2,,
buffers,axi_clk/core_clk boundary,1,3,1,,
buffers,from input ports on core_clk,1,2,1,,
