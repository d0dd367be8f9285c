s/^\$scope module dut \$end$/$scope module dut_renamed $end/
