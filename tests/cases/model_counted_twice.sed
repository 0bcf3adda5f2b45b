# Keep no reported flag for the waiting request
/^        request\[c\]\.reported := true;$/d
