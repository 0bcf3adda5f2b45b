# Start the first flush operation of a WAY_DISABLE write at an idle walker
# one issue slot late, by loading the walker's spacing counter with 2 as the
# write takes effect
s/^      if (start_flush) begin$/      if (newly_disabled != '0 \&\& flush_ways == '0) begin\
        flush_spacing <= 3'd2;\
      end\
      else if (start_flush) begin/
