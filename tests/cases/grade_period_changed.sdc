# A grade's constraints with a period that its design description does not give
set grade_core_period 1000.0
