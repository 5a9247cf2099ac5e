# repair added buffers after the grid was built, and the flow connects supplies only at its final report
global_connect
