# Issue the operation without its request's reported flag
s/^    op\.reported := request\[op\.cluster\]\.reported;$/    op.reported := false;/
