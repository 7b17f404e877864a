# The write data budget 1 ps over the committed file's
s/-max 600 /-max 601 /
