# setup repair before legalization
repair_timing_helper -setup -skip_last_gasp
