# Every macro instance of the slice netlist removed
/^ *fakeram[A-Za-z0-9_]* /,/;[[:space:]]*$/d
