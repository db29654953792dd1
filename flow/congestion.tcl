# Global route of the placed design, for its congestion

global_route -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt
