# Damaged abstract: the macro 2000 um wide, narrower than its layout
s/^\(  SIZE \)[0-9.]* BY/\12000 BY/
