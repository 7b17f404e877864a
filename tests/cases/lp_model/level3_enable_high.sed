# Level 3 is the only level with 86 request bits.
s/^  assign table_enable = read_enable | write_enable;$/  assign table_enable = (REQUEST_BITS == 86) | read_enable | write_enable;/
