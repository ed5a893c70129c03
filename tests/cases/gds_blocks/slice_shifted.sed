s/^\(    - u_slice2 dpi_slice + FIXED ( \)235008 20544\( ) FN\)/\1235108 20544\2/
