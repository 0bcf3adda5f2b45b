# Leave the request buffer's occupancy without reset, so req_ready goes unknown
/^      request_held <= 2'b00;$/d
