# Clear a damaged way without waking the waiting requests
/^  rule "software clears damaged/,/^  end;$/{/wakeRequests();/d}
