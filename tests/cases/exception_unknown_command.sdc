# Data check that the reach cannot classify

# Check the ingress valid against the request valid
# A data check between two inputs makes a new check that no exception list knows.
set_data_check -from [get_ports ing_valid] -to [get_ports req_valid] -setup 100
