strash
&get -n
&dch -f
&nf -R 10
&put
