# bad input: the second level's miss queue keeps its pointers over a core reset
/write_pointer <= '0;/d
/read_pointer <= '0;/d
