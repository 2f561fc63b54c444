# Slice abstract with pin bq_ack moved from the north edge to the same place on the south edge
/^  PIN bq_ack$/,/^  END bq_ack$/s/RECT .*/RECT  123.228 0 123.246 0.288 ;/
