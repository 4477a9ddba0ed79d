# Edge result stage that never takes a record's last beat from the inner stage
/u_result_edge (/,/\.record_valid/ s/(stage_valid)/(stage_valid \&\& !stage_last)/
