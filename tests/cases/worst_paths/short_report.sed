/^Startpoint: /{
x
s/$/./
/^\.\{5\}$/Q
x
}
