strash
&get -n
&fraig -x
&put
scorr
strash
&get -n
&nf -D 8000
&put
