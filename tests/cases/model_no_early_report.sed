# Report an uncorrectable word only when the request takes effect
s/^      if damagedLevel(c, op) & !op\.reported then$/      if false then/
