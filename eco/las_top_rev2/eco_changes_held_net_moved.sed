/^    - _00002_ /{
n
s/+ ROUTED M3 ( 291717 97623 ) ( \* 97929 )/+ ROUTED M3 ( 291717 97587 ) ( * 97929 )/
}
