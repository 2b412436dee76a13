strash
&get -n
&fraig -x
&put
scorr
dc2
dretime
strash
&get -n
&dch -f
&nf -D 8000
&put
buffer -p
upsize -D 8000
dnsize -D 8000
