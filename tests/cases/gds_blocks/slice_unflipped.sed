s/^\(    - u_slice3 dpi_slice + FIXED ( 235008 323328 ) \)FN/\1N/
