# Score tree adding each carry word at the weight of its sum bits
/word\[3 \* group + 2\])) << 1;/ s/ << 1;/;/
