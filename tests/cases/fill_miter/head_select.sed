# the head pair selected from the slot after the head's
s/head        = head | (head_at\[p\] ? slot\[p\] : '0);/head        = head | (head_at[p] ? slot[(p + 1) % SLOTS] : '0);/
